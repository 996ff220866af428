# Routes the ECO's touched nets in a scratch copy of the placed database, where every other net's
# metal is held as obstructions, and writes their wiring out for splice.tcl.
#
# Read back from a saved database, the router's own check finds about 1,170 faults in release
# 1.0's wiring, each between shapes of one net (end-of-line keep-outs, spacing and corner spacing
# on M2 to M5), though the route ended with none and sign-off's deck passes the GDS. An
# incremental detailed route on the real database therefore reworks nets all over the die, and in
# run r12 it stopped on the pin of an untouched net with DRT-1231. Held as obstructions, the other
# nets' shapes are fixed and never checked against each other, so only the touched nets are
# routed.
source $::env(FLOW_SCRIPTS)/setup.tcl
set eco_build $::env(ECO_BUILD)
read_db $eco_build/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set start [clock seconds]

set touched [dict create]
set file [open $eco_build/touched_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name not found" }
  dict set touched $name $net
}
close $file

# the region of the touched nets' pins, 10 um round
set die [$block getDieArea]
set region {}
dict for {name net} $touched {
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  foreach box $boxes {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$region eq ""} { set region $corners; continue }
    lassign $region x1 y1 x2 y2
    set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
set margin [expr {10 * $dbu}]
lassign $region x1 y1 x2 y2
set region [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
  [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
lassign $region rx1 ry1 rx2 ry2
puts [format "eco: routing region %.2f %.2f to %.2f %.2f um" [expr {$rx1 / double($dbu)}] \
  [expr {$ry1 / double($dbu)}] [expr {$rx2 / double($dbu)}] [expr {$ry2 / double($dbu)}]]

proc hold_box {layer x1 y1 x2 y2} {
  global block rx1 ry1 rx2 ry2 held
  if {$x2 <= $rx1 || $x1 >= $rx2 || $y2 <= $ry1 || $y1 >= $ry2} return
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  incr held
}

# every other signal net: its shapes in the region become obstructions, and the net goes
set held 0
set removed 0
source $::env(ECO_SCRIPTS)/wire_boxes.tcl
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [wire_boxes $wire] { hold_box {*}$box }
  }
  odb::dbNet_destroy $net
  incr removed
}

# The router's patches are stored as rectangles that the path iterator skips, so they are read
# from the DEF. The touched nets have no wiring there.
proc def_patches {path} {
  set patches {}
  set file [open $path]
  set in_nets 0
  set net ""
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {!$in_nets} continue
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net [string map {\\ ""} $name] }
    if {[regexp {(\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx1 dy1 dx2 dy2]} {
      lappend patches [list $net $layer $x $y $dx1 $dy1 $dx2 $dy2]
    }
  }
  close $file
  return $patches
}
set patches 0
foreach patch [def_patches $eco_build/placed.def] {
  lassign $patch net layer x y dx1 dy1 dx2 dy2
  if {[$tech findLayer $layer] eq "NULL"} { error "patch on unknown layer $layer" }
  hold_box [$tech findLayer $layer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]
  incr patches
}
puts "eco: $removed other nets held as $held obstructions in the region, $patches patches read"

# no routing outside the region
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > 7} continue
  lappend routing_layers $layer
}
foreach layer $routing_layers {
  foreach box [list [list [$die xMin] [$die yMin] $rx1 [$die yMax]] [list $rx2 [$die yMin] [$die xMax] [$die yMax]] \
                 [list $rx1 [$die yMin] $rx2 $ry1] [list $rx1 $ry2 $rx2 [$die yMax]]] {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} { odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2 }
  }
}

set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose
detailed_route -output_drc $eco_build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route of [dict size $touched] nets, $violations violations"
if {$violations > 0} { error "the touched nets did not route clean" }
write_db $eco_build/scratch_routed.odb
write_def $eco_build/scratch_routed.def
set net_patches [dict create]
foreach patch [def_patches $eco_build/scratch_routed.def] {
  dict lappend net_patches [lindex $patch 0] [lrange $patch 2 end]
}

# wiring of each touched net, op by op, with names in place of database objects
set decoder [odb::new_dbWireDecoder]
set file [open $eco_build/wires.tcl w]
set block_vias [dict create]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "$name has no wire after routing" }
  set ops {}
  set patch_list [expr {[dict exists $net_patches [string map {\\ ""} $name]] ? [dict get $net_patches [string map {\\ ""} $name]] : {}}]
  set patch_index 0
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_SHORT} {
      lappend ops [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_VWIRE} {
      lappend ops [list VWIRE [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set last_point [$decoder getPoint]
      lappend ops [list POINT {*}$last_point [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint_ext]
      set last_point [lrange $point 0 1]
      lappend ops [list POINT_EXT {*}$point [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict set block_vias [$via getName] $via
      lappend ops [list VIA [$via getName] [$decoder getJunctionId]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # a patch, offsets from the path's last point, taken from the DEF in the same order
      lassign [lindex $patch_list $patch_index] x y dx1 dy1 dx2 dy2
      if {[list $x $y] ne $last_point} { error "$name: patch $patch_index of the DEF is not at the wire's point" }
      lappend ops [list RECT $dx1 $dy1 $dx2 $dy2]
      incr patch_index
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      lappend ops [list ITERM [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend ops [list BTERM [[$decoder getBTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      error "$name has a non-default rule"
    } else {
      error "$name: wire opcode $op is not copied"
    }
  }
  if {$patch_index != [llength $patch_list]} { error "$name: [llength $patch_list] patches in the DEF, $patch_index in the wire" }
  puts $file [list set wires($name) $ops]
}
# the router's own vias, by their parameters
dict for {name via} $block_vias {
  if {![$via hasParams]} { error "block via $name has no parameters" }
  set params [$via getViaParams]
  puts $file [list set via_params($name) [list \
    [[$params getBottomLayer] getName] [[$params getCutLayer] getName] [[$params getTopLayer] getName] \
    [$params getXCutSize] [$params getYCutSize] [$params getXCutSpacing] [$params getYCutSpacing] \
    [$params getXBottomEnclosure] [$params getYBottomEnclosure] [$params getXTopEnclosure] \
    [$params getYTopEnclosure] [$params getNumCutRows] [$params getNumCutCols] \
    [$params getXOrigin] [$params getYOrigin] [$params getXTopOffset] [$params getYTopOffset] \
    [$params getXBottomOffset] [$params getYBottomOffset]]]
}
close $file
puts "eco: [dict size $touched] wires written, [dict size $block_vias] block vias"
puts "eco: scratch route took [expr {[clock seconds] - $start}] s"
