# Register port clock, leaf buffers. The tree builder drives the 88 hclk flops straight from its
# third level, nets of up to 80 x 60 um whose far pins saw 98 ps of slew at TT (r09). Every sink
# is moved under a buffer of its own 20 um bin, so that every hclk sink has one level more.
set leaf_bin [expr {20.0 * $dbu}]
set leaf_groups {}
foreach net [$block getNets] {
  set net_name [$net getName]
  if {![string match clknet_*_hclk $net_name]} continue
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match clkbuf_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set key [list $net_name [expr {int($x / $leaf_bin)}] [expr {int($y / $leaf_bin)}]]
    dict lappend leaf_groups $key [list $pin $x $y]
  }
}
set leaf_index 0
dict for {key members} $leaf_groups {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member pin x y
    lappend pins $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins \
    -buffer_name hclk_leaf_$leaf_index -net_name hclk_leaf_net_$leaf_index
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  $buffer setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $buffer setPlacementStatus PLACED
  incr leaf_index
}
puts "hclk leaf buffers: $leaf_index"

# late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {pin clock} {
  tee -quiet -variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { return $late }
  error "no arrival of $clock at [get_full_name $pin]"
}

proc mean_arrival {clock step} {
  set sinks [all_registers -clock $clock -clock_pins]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set sum [expr {$sum + [clock_arrival [lindex $sinks $index] $clock]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Register port clock, insertion. Under the single test clock of scan, paths between hclk and
# core_clk registers met trees 183 ps apart and missed hold by up to 108 ps (r09). The register
# port's budgets count from the mean arrival of hclk, so its root takes buffers until its mean
# arrival is within 10 ps of core_clk's. cts_lane.tcl then delays each lane root to core_clk's
# mean arrival in the same way.
set core_mean [mean_arrival core_clk 10]
set root_index 0
set hclk_mean [mean_arrival hclk 1]
puts [format "clock means at SS before the root delay: core_clk %.1f ps, hclk %.1f ps" $core_mean $hclk_mean]
set root_net [[$block findBTerm hclk] getNet]
while {$hclk_mean < $core_mean - 10.0 && $root_index < 24} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [$root_net getName]] \
    -buffer_name hclk_root_delay_$root_index -net_name hclk_root_delay_net_$root_index
  estimate_parasitics -placement
  set hclk_mean [mean_arrival hclk 1]
  incr root_index
}
puts [format "clock means at SS after %d root buffers: core_clk %.1f ps, hclk %.1f ps" $root_index $core_mean $hclk_mean]
if {$hclk_mean < $core_mean - 10.0} {
  error "hclk root delay did not reach core_clk's insertion"
}
