# Lane storage clock. Under the single test clock of scan, the lanes' FIFO entries (rx trees,
# about 95 ps at FF) feed the core-domain head registers (core_clk, about 190 ps at FF) through a
# short read mux, and missed hold by up to 35 ps at FF (r10). Hold buffers at the head registers'
# inputs also sit on the core-domain pop path into them, which lost 36 ps of setup (r11 at global
# route, 2,439 buffers). The entries are written only from the lane's own domain and read only
# across the crossing, so their clock can come later without touching a core path: each entry's
# clock gate takes a chain of delay buffers at its clock pin, stage by stage, while the lane's
# skew at SS stays within 68 ps (the limit is 80). Hold on the lane's write data is repaired
# after, where the nets fan out to the entries.
set lane_delay_cell BUFx2_ASAP7_75t_R
set lane_skew_goal 68.0

proc lane_arrival {pin scene clock} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} { return $late }
  error "no arrival of $clock at [get_full_name $pin]"
}

# the worst skew over the four lane clocks, at SS
proc lane_skew {} {
  set worst 0.0
  foreach lane {0 1 2 3} {
    set times {}
    foreach pin [all_registers -clock rx_clk$lane -clock_pins] {
      lappend times [lane_arrival $pin slow rx_clk$lane]
    }
    set times [lsort -real $times]
    set skew [expr {[lindex $times end] - [lindex $times 0]}]
    if {$skew > $worst} { set worst $skew }
  }
  return $worst
}

set lane_gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[\d\]\.u_lane\.g_entry\[\d+\]\.u_entry_gate\.u_icg$} $name]} {
    lappend lane_gates $inst
  }
}
if {[llength $lane_gates] != 64} {
  error "lane storage clock: [llength $lane_gates] entry clock gates found, 64 expected"
}

estimate_parasitics -placement
set skew [lane_skew]
puts [format "lane storage clock: skew at SS before %.1f ps" $skew]
set stage 0
# A stage that overshoots the goal takes faster cells; if even the fastest overshoots, the stage
# is taken out again and the chain ends.
set faster {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
while {$stage < 4} {
  set buffers {}
  foreach gate $lane_gates {
    lassign [$gate getLocation] x y
    set pin [get_pins [$gate getName]/CLK]
    if {[llength $pin] != 1} { error "lane storage clock: no single CLK pin on [$gate getName]" }
    insert_buffer -buffer_cell $lane_delay_cell -load_pins $pin \
      -buffer_name lane_store_delay_$stage -net_name lane_store_clock_$stage
    # the tool appends a number to the names, so the new buffer is found as the pin's driver
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    lappend buffers $buffer
  }
  incr stage
  estimate_parasitics -placement
  set skew [lane_skew]
  puts [format "lane storage clock: %d stages of %s, skew at SS %.1f ps" $stage $lane_delay_cell $skew]
  if {$skew <= $lane_skew_goal} continue
  foreach cell $faster {
    set master [[ord::get_db] findMaster $cell]
    foreach buffer $buffers { $buffer swapMaster $master }
    estimate_parasitics -placement
    set skew [lane_skew]
    puts [format "lane storage clock: last stage as %s, skew at SS %.1f ps" $cell $skew]
    if {$skew <= $lane_skew_goal} break
  }
  if {$skew > $lane_skew_goal} {
    foreach buffer $buffers {
      set feed [[$buffer findITerm A] getNet]
      set out [[$buffer findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $feed
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
    }
    incr stage -1
    estimate_parasitics -placement
    set skew [lane_skew]
    puts [format "lane storage clock: last stage taken out, %d stages, skew at SS %.1f ps" $stage $skew]
  }
  break
}
if {$skew > $lane_skew_goal} {
  error [format "lane storage clock: skew %.1f ps at SS over the goal of %.1f" $skew $lane_skew_goal]
}
