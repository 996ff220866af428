# The outline of every macro of a database, one line each: name x1 y1 x2 y2 (um), for
# drc_windows.py. openroad -exit scripts/macro_outlines.tcl with CHECK_ODB and OUTLINES set.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(OUTLINES) w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $file [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr count
}
close $file
if {$count == 0} { error "no macro in $::env(CHECK_ODB)" }
puts "macro_outlines: $count macros"
