set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set report [open $::env(CHECK_REPORT) w]

proc line {text} {
  global report
  puts $text
  puts $report $text
}

if {![file exists $database]} {
  line "FAIL: database '$database' is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by threshold flavour; taps, fill and decap apart
array set cells {L 0 R 0 SL 0 other 0 tap 0 fill 0 macro 0}
array set area {cells 0.0 tap 0.0 fill 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    set kind fill
  } else {
    set kind cells
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { set vt other }
    incr cells($vt)
  }
  set area($kind) [expr {$area($kind) + $size}]
  if {$kind ne "cells"} { incr cells($kind) }
}
set logic [expr {$cells(L) + $cells(R) + $cells(SL) + $cells(other)}]
if {$logic == 0} {
  line "FAIL: no standard cells in [file tail $database]"
  exit 1
}

line "cells of [file tail $database]"
line [format "standard cells %d: LVT %d, RVT %d, SLVT %d, other %d" $logic $cells(L) $cells(R) $cells(SL) $cells(other)]
line [format "physical only: %d taps, %d fill, decap and antenna cells; %d macros" $cells(tap) $cells(fill) $cells(macro)]

# utilization as sign-off counts it: cells, taps and macros over the core, no fill or decap
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$area(cells) + $area(tap) + $area(macro)}]
line [format "utilization %.1f%%: cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2" \
  [expr {100.0 * $used / $core_area}] $area(cells) $area(tap) $area(macro) $core_area]

set share [expr {100.0 * $cells(SL) / $logic}]
set ok [expr {$share <= 35.0}]
line [format "SLVT share %.1f%% of standard cells (limit 35%%)  %s" $share [expr {$ok ? "PASS" : "FAIL"}]]
close $report
exit [expr {!$ok}]
