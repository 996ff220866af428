source $::env(FLOW_SCRIPTS)/views_common.tcl

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]

# reserved M7 tracks, every third from the first
set reserved {}
set index 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  if {$index % 3 == 0} { lappend reserved $x }
  incr index
}

# The routing obstructions on the reserved tracks kept the block's own router off them. In the
# abstract they would close the tracks to the chip, so they are removed from this session's copy.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7" || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  if {[expr {([$box xMin] + [$box xMax]) / 2}] in $reserved} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "reserved M7 tracks: [llength $reserved], routing obstructions removed: $removed"

write_abstract_lef $views/tsc.lef.raw

# The rest of M7 belongs to the block. Strips between the reserved tracks, each kept one wire
# width and one spacing clear of a track, are added to the writer's M7 obstructions.
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set clearance [expr {$half_width + $spacing}]
set strips {}
set left [$die xMin]
foreach x $reserved {
  if {$x - $clearance > $left} {
    lappend strips "     RECT  [um $left] [um [$die yMin]] [um [expr {$x - $clearance}]] [um [$die yMax]] ;"
  }
  set left [expr {$x + $clearance}]
}
if {$left < [$die xMax]} {
  lappend strips "     RECT  [um $left] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
}

set file [open $views/tsc.lef.raw]
set lines [split [read $file] "\n"]
close $file

# The writer merges the grid's M7 landings under each M8 strap into one bar across the whole
# block, over the reserved tracks too (run r12: 52 of 1,502 tracks left free). Every M7 shape of
# the layout lies off the reserved tracks (the floorplan rules check) and so under the strips
# below, so a writer's M7 rectangle that reaches into a reserved track's keep-out is dropped.
# The read-back (check_abstract.tcl) still finds every supply shape of M7 under an obstruction.
set obs_start [lsearch -exact $lines "  OBS"]
set dropped 0
set kept_lines {}
set layer ""
set index 0
foreach text $lines {
  if {$index > $obs_start && $obs_start >= 0} {
    regexp {^\s+LAYER (\S+) ;} $text -> layer
    if {$layer eq "M7" && [regexp {^\s+RECT\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+} $text -> x1 x2]} {
      set x1 [expr {round($x1 * $dbu)}]
      set x2 [expr {round($x2 * $dbu)}]
      set below [lsearch -bisect -integer $reserved [expr {$x1 - $clearance}]]
      set next [lindex $reserved [expr {$below + 1}]]
      if {$next ne "" && $next < $x2 + $clearance} {
        incr dropped
        incr index
        continue
      }
    }
    if {[regexp {^  END} $text]} { set obs_start -1 }
  }
  lappend kept_lines $text
  incr index
}
set lines $kept_lines
puts "reserved M7 tracks: writer's M7 rectangles over a keep-out dropped: $dropped"
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -start $obs_start -exact $lines "  END"]
set m7_line [lsearch -start $obs_start -regexp [lrange $lines 0 $obs_end] {^\s+LAYER M7 ;}]
if {$obs_start < 0 || $obs_end < 0} { error "no OBS section in the abstract" }
if {$m7_line < 0} {
  set lines [linsert $lines $obs_end "    LAYER M7 ;" {*}$strips]
} else {
  set lines [linsert $lines [expr {$m7_line + 1}] {*}$strips]
}
set file [open $views/tsc.lef.tmp w]
puts -nonewline $file [join $lines "\n"]
close $file
file delete $views/tsc.lef.raw
puts "M7 strips between reserved tracks: [llength $strips]"
save_view $views/tsc.lef
