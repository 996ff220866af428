source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(ECO_BASE)/final.odb
set eco_build $::env(ECO_BUILD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Every hrdata bit gets a buffer in the top rows under its pin. The flow's port buffers sit up
# to 122 um inside the block, so in release 1.0 hrdata carried up to 23 fF of wire and a 208 ps
# edge to its pins at SS. A BUFx4f gives 23 to 27 ps at SS into the 5 fF outside load and stays
# under 45 ps at twice that load; its 1 fF input adds little to the long wire behind it.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {hrdata\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
if {[llength $ports] != 32} {
  error "expected 32 hrdata pins, found [llength $ports]"
}

# placement of every cell before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

proc is_filler {inst} {
  return [regexp {^(DECAPx|FILLER)} [[$inst getMaster] getName]]
}

# The rows end at the SRAM columns' halos, so the top rows nearest a north pin lie in the
# channel beside the SRAM under it.
set top_y 0
foreach row [$block getRows] {
  set top_y [expr {max($top_y, [lindex [$row getOrigin] 1])}]
}
set top_rows [lmap row [$block getRows] {
  if {[lindex [$row getOrigin] 1] != $top_y} continue
  set row
}]
set top_row [lindex $top_rows 0]
set row_height [[$top_row getSite] getHeight]
set site_width [[$top_row getSite] getWidth]
set core_top [expr {$top_y + $row_height}]

# the point of the top rows nearest x
proc nearest_top_site {x width} {
  global top_rows site_width
  set best ""
  foreach row $top_rows {
    set box [$row getBBox]
    set left [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
    set left [expr {$left - ($left - [$box xMin]) % $site_width}]
    set distance [expr {abs($left + $width / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left [$row getOrient]]
    }
  }
  return [lrange $best 1 2]
}

# new buffers and nets: the buffer drives the port, the old driver and any other load move to a
# new net into the buffer
set new_insts {}
set touched {}
set pin_xs {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  lappend pin_xs $pin_x
  set stem [string map {[ _ ] ""} $port]
  set buffer [odb::dbInst_create $block $buffer_master pin_buffer_$stem]
  set inner_net [odb::dbNet_create $block ${stem}_to_pin_buffer]
  $inner_net setSigType SIGNAL
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $port_net
  lassign [nearest_top_site $pin_x [$buffer_master getWidth]] x orient
  $buffer setLocation $x $top_y
  $buffer setOrient $orient
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend touched $port_net $inner_net
}

# Filler is cleared only in a window of eight rows below the pins and 20 um either side of them.
# Every other cell is locked, so that the legalizer moves only the new buffers.
set margin [expr {20 * $dbu}]
set window [list [expr {[tcl::mathfunc::min {*}$pin_xs] - $margin}] [expr {$core_top - 8 * $row_height}] \
  [expr {[tcl::mathfunc::max {*}$pin_xs] + $margin}] $core_top]
lassign $window wx1 wy1 wx2 wy2
set cleared 0
foreach inst [$block getInsts] {
  if {![is_filler $inst]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $wx1 || [$box xMin] >= $wx2 || [$box yMax] <= $wy1 || [$box yMin] >= $wy2} continue
  odb::dbInst_destroy $inst
  incr cleared
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_insts $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# new filler in the cleared sites, plain filler only (fill.tcl)
set ::fill_prefix FILLER_ECO_
source $::env(FLOW_SCRIPTS)/fill.tcl
unset ::fill_prefix
check_placement -verbose

# what moved: only new cells and filler may differ
set moved 0
set added 0
set removed 0
set largest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[dict get $before $name] ne [$inst getLocation]} {
    if {![is_filler $inst]} {
      puts "eco: [$inst getName] moved"
      incr moved
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
foreach inst $new_insts {
  set box [$inst getBBox]
  set bterm [$block findBTerm [lindex $ports [lsearch -exact $new_insts $inst]]]
  set pin_box [$bterm getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) \
    + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "eco: %d buffers placed, at most %.2f um from their pins" [llength $new_insts] $largest]
puts "eco: $cleared filler cells cleared in the window, $added cells added, $removed removed,\
  $moved other cells moved"
if {$moved > 0} {
  error "cells other than filler moved"
}

# A net with M2 over a new buffer would block its pins' access, so it is routed again too.
set m2 [[ord::get_db_tech] findLayer M2]
set buffer_boxes [lmap inst $new_insts { $inst getBBox }]
source $::env(ECO_SCRIPTS)/wire_boxes.tcl
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set over 0
  foreach box [wire_boxes $wire] {
    lassign $box layer x1 y1 x2 y2
    if {$layer ne $m2} continue
    foreach cell $buffer_boxes {
      if {$x2 > [$cell xMin] && $x1 < [$cell xMax] && $y2 > [$cell yMin] && $y1 < [$cell yMax]} {
        set over 1
      }
    }
  }
  if {$over} {
    lappend touched $net
    incr crossing
  }
}
puts "eco: $crossing nets with M2 over the new buffers"

# the touched nets lose their wires and are routed again (route_scratch.tcl)
set file [open $eco_build/touched_nets.txt w]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net clearGuides
  puts $file [$net getName]
}
close $file
puts "eco: [llength $touched] nets to route"
write_db $eco_build/placed.odb
write_def $eco_build/placed.def
puts "eco: placement took [expr {[clock seconds] - $start}] s"
