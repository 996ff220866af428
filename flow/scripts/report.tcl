# constraints: every endpoint timed, every name found
proc check_constraints {} {
  tee -quiet -variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "check_setup is not clean"
  }
}

proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # cells and area
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  array set by_vt {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { incr by_vt($vt) }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "flow %s: %d cells, %.0f um2 cells, %.0f um2 macros, utilization %.1f%%, SLVT %.1f%%" \
    $stage $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $by_vt(SL) / $cells}]]

  # slack by clock at SS
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set failing [find_timing_paths -to [get_clocks $name] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set wns 0.0
    set tns 0.0
    foreach path $failing {
      set slack [get_property $path slack]
      set wns [expr {min($wns, $slack)}]
      set tns [expr {$tns + $slack}]
    }
    puts [format "timing %s: %-8s WNS %8.1f ps TNS %10.1f ps failing %d" $stage $name $wns $tns [llength $failing]]
  }

  set paths_file $build/reports/$stage.paths.txt
  file delete $paths_file
  foreach clock [all_clocks] {
    report_checks -path_delay max -to $clock -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths_file
  }
  report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/$stage.hold.txt
}
