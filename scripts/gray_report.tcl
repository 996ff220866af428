source [file join [file dirname [info script]] check_common.tcl]

# parasitics, with the clocks propagated first or placement estimates leave the clock nets out
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
if {$spef_slow ne ""} {
  if {![file exists $spef_slow]} {
    fail "parasitics '$spef_slow' are missing"
    exit 1
  }
  read_spef -corner slow $spef_slow
  set parasitics "from $spef_slow"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(CHECK_REPORT)].spef
  write_spef $spef
  read_spef -corner slow $spef
  set parasitics "routed, extracted with rcx_patterns.rules"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

line "Gray pointer buses of [file tail $database] at SS: parasitics $parasitics, the constraints' 5% derates"
line "delay in ps from the launching clock pin to the first synchronizer stage's D, clock-to-Q included"
line "limits: 600 a bit, spread 100 a bus"
line [format "%-30s %3s %-50s %7s  %s" bus bit launch delay result]

# The first stage is the synchronizer flop whose D has a startpoint in another clock domain, and
# that startpoint is the pointer register.
foreach lane {0 1 2 3} {
  foreach sync {u_sync_wptr u_sync_rptr} {
    set bus "g_lane\[$lane\].u_lane.$sync"
    set bits {}
    foreach cell [get_cells -quiet $bus.*] {
      set clock_pin [get_pins [get_full_name $cell]/CLK]
      set data_pin [get_pins [get_full_name $cell]/D]
      set own_clock [get_name [get_property $clock_pin clocks]]
      set launches {}
      foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
        set clocks [get_property $start clocks]
        if {$clocks ne "" && [get_name $clocks] ne $own_clock} { lappend launches $start }
      }
      if {[llength $launches] == 0} continue
      if {[llength $launches] > 1} {
        fail "$bus: [get_full_name $data_pin] has [llength $launches] launching registers"
        continue
      }
      set launch [lindex $launches 0]
      set path [find_timing_paths -from $launch -to $data_pin -scene slow -path_delay max]
      if {$path eq ""} {
        fail "$bus: no path from [get_full_name $launch] to [get_full_name $data_pin]"
        continue
      }
      set delay [expr {1e12 * ([sta::PathEnd_data_arrival_time $path] - [sta::PathEnd_source_clk_latency $path])}]
      set name [get_full_name [get_cells -of_objects $launch]]
      set bit -1
      regexp {\[(\d+)\][^\[]*$} $name -> bit
      lappend bits [list $bit $name $delay]
    }

    if {[llength $bits] != 5} {
      fail "$bus: [llength $bits] bits found, 5 expected"
      continue
    }
    set bits [lsort -integer -index 0 $bits]
    set delays {}
    foreach entry $bits {
      lassign $entry bit name delay
      lappend delays $delay
      set ok [expr {$delay <= 600.0}]
      if {!$ok} { incr failures }
      line [format "%-30s %3s %-50s %7.1f  %s" $bus $bit $name $delay [expr {$ok ? "PASS" : "FAIL"}]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
    set ok [expr {$spread <= 100.0}]
    if {!$ok} { incr failures }
    line [format "%-30s %-54s %7.1f  %s" $bus spread $spread [expr {$ok ? "PASS" : "FAIL"}]]
  }
}

close $report
if {$failures} {
  puts "gray_report: $failures failed"
  exit 1
}
puts "gray_report: all passed"
