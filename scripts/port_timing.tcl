# Port timing at the pin from the timing models, by port group and corner, as a table for the
# integration notes: tclsh scripts/port_timing.tcl VIEWS_DIR
# A clock-to-output table's axis is the total load at the block's output driver, and the model
# gives each output pin its own net's capacitance inside the block, which a timer adds to the
# outside load; the tables are read at that sum, as OpenSTA reads them.
source [file join [file dirname [info script]] liberty_read.tcl]
set views [lindex $argv 0]
set corners {SS TT FF}
set load 5.0

# group: {kind clock {corner {low high}}}
set groups [dict create]
set order {}
foreach corner $corners {
  set file [open $views/tsc_$corner.lib]
  set text [read $file]
  close $file
  foreach {match pin} [regexp -all -inline {pin\("([^"]+)"\)} $text] {
    regsub {\[\d+\]$} $pin {} group
    foreach arc [model_arcs $text $pin] {
      lassign $arc related type table index values
      switch -- $type {
        rising_edge { set kind clock-to-output }
        setup_rising { set kind setup }
        hold_rising { set kind hold }
        default { continue }
      }
      set at $load
      if {$kind eq "clock-to-output"} { set at [expr {$load + [pin_capacitance $text $pin]}] }
      set value [table_value $index $values $at]
      set key [list $group $kind $related]
      if {![dict exists $groups $key]} { lappend order $key }
      if {[dict exists $groups $key $corner]} {
        lassign [dict get $groups $key $corner] low high
        dict set groups $key $corner [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
      } else {
        dict set groups $key $corner [list $value $value]
      }
    }
  }
}

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Port"
puts "     - Figure"
puts "     - Clock"
foreach corner $corners { puts "     - $corner (ps)" }
foreach key [lsort -dictionary -index 0 $order] {
  lassign $key group kind clock
  puts "   * - $group"
  puts "     - $kind"
  puts "     - $clock"
  foreach corner $corners {
    if {![dict exists $groups $key $corner]} {
      puts "     - "
      continue
    }
    lassign [dict get $groups $key $corner] low high
    if {abs($high - $low) < 0.05} {
      puts [format "     - %.1f" $high]
    } else {
      puts [format "     - %.1f to %.1f" $low $high]
    }
  }
}
