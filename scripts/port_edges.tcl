# Edge and clock-to-output of every functional output at its pin, at one corner, with the
# constraints' 5 fF outside load: CHECK_ODB, CHECK_SPEF, VIEW_CORNER and CHECK_REPORT.
# At SS each edge is held to PORT_EDGE_LIMIT_PS.
source $::env(FLOW_SCRIPTS)/views_common.tcl
set corner $::env(VIEW_CORNER)
set database $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set limit [expr {[info exists ::env(PORT_EDGE_LIMIT_PS)] ? $::env(PORT_EDGE_LIMIT_PS) : 80.0}]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc line {text} {
  global report
  puts $text
  puts $report $text
}

proc fail {text} {
  global failures
  line "FAIL: $text"
  incr failures
}

foreach path [list $database $spef] {
  if {![file exists $path]} {
    fail "$path is missing"
    close $report
    exit 1
  }
}

suppress_message STA 1010
read_corner_libraries $corner
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_mode_constraints $::env(SDC_FUNC)
read_spef $spef
source [file join [file dirname [info script]] sta_paths.tcl]

set ports [get_ports -quiet {hrdata[*] hreadyout hresp eq_data[*] eq_valid}]
if {[llength $ports] != 99} {
  fail "[llength $ports] functional outputs found, 99 expected"
}

# driver, its distance from the pin, the net's capacitance inside the block, edge and arrival
line [format "%-12s %-6s %-28s %8s %8s %8s %8s %8s %8s" port corner driver "dist_um" "wire_ff" \
  "edge_r" "edge_f" "c2o_r" "c2o_f"]
set worst_edge 0.0
set worst_port ""
set names {}
foreach port $ports { lappend names [get_full_name $port] }
foreach port [lsort -dictionary $names] {
  set net [$block findNet $port]
  set bterm [$block findBTerm $port]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    fail "$port has no net in the database"
    continue
  }
  set driver ""
  set distance ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set driver "[$inst getName] [[$inst getMaster] getName]"
    lassign [$iterm getAvgXY] found x y
    lassign [$bterm getFirstPinLocation] found_pin px py
    set distance [format %.1f [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
  }
  if {$driver eq ""} {
    fail "$port has no driver"
    continue
  }
  set sta_port [get_ports $port]
  set edge_rise [expr {[get_property $sta_port slew_max_rise] * 1.0}]
  set edge_fall [expr {[get_property $sta_port slew_max_fall] * 1.0}]
  set wire [expr {[[get_nets $port] wire_capacitance [sta::cmd_scene] max] * 1e15}]
  set c2o_rise [path_arrival -rise_to $sta_port -path_delay max]
  set c2o_fall [path_arrival -fall_to $sta_port -path_delay max]
  if {$c2o_rise eq "" || $c2o_fall eq ""} {
    fail "$port has no timed path"
    continue
  }
  line [format "%-12s %-6s %-28s %8s %8.1f %8.1f %8.1f %8.1f %8.1f" $port $corner \
    [lindex $driver 1] $distance $wire $edge_rise $edge_fall $c2o_rise $c2o_fall]
  set edge [expr {max($edge_rise, $edge_fall)}]
  if {$edge > $worst_edge} {
    set worst_edge $edge
    set worst_port $port
  }
  regexp {^[a-z_]+} $port bus
  foreach value [list $edge_rise $edge_fall] {
    if {![info exists edge_min($bus)] || $value < $edge_min($bus)} { set edge_min($bus) $value }
    if {![info exists edge_max($bus)] || $value > $edge_max($bus)} { set edge_max($bus) $value }
  }
  foreach value [list $c2o_rise $c2o_fall] {
    if {![info exists c2o_min($bus)] || $value < $c2o_min($bus)} { set c2o_min($bus) $value }
    if {![info exists c2o_max($bus)] || $value > $c2o_max($bus)} { set c2o_max($bus) $value }
  }
  if {$corner eq "SS" && $edge > $limit} {
    fail [format "%s edge %.1f ps at the pin at SS, over %.1f ps" $port $edge $limit]
  }
}

foreach bus [lsort [array names c2o_min]] {
  line [format "%-10s edge %.1f to %.1f ps, clock-to-output %.1f to %.1f ps at %s, spread %.1f ps" $bus \
    $edge_min($bus) $edge_max($bus) $c2o_min($bus) $c2o_max($bus) $corner [expr {$c2o_max($bus) - $c2o_min($bus)}]]
}
line [format "worst edge %.1f ps at %s (%s)" $worst_edge $worst_port $corner]
if {$failures} {
  line "port-edges: FAIL, $failures failures"
  close $report
  exit 1
}
line "port-edges: PASS"
close $report
