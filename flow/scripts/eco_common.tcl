# An ECO round on a routed database. The filler stays where it is except under new, resized or
# moved cells, only those cells move, and only their nets are routed again. Removing and placing
# the filler everywhere put decap shapes under wires all over the block, and the reroute then took
# as long as a full detailed route. Clearing the filler only near each new cell's first position
# left no room when that position lay over a macro (run r10: DPL-0036 on a repair buffer), so the
# filler is taken out for legalization, where every free site counts, and put back after it
# wherever no new or moved cell now stands.
proc eco_begin {} {
  global eco_before eco_start
  set eco_start [clock seconds]
  set block [ord::get_db_block]
  set eco_before {}
  foreach inst [$block getInsts] {
    dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
}

proc is_filler {inst} {
  return [regexp {^(DECAPx|FILLER)} [[$inst getMaster] getName]]
}

proc eco_end {drc_report} {
  global eco_before eco_start
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bucket [expr {round(5.0 * $dbu)}]

  # new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] && [lindex [dict get $eco_before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    lappend changed $inst
  }

  # the filler is recorded and taken out
  set fillers {}
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                       [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # cells that now stand somewhere new
  set moved {}
  set occupied {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] \
        && [dict get $eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    lappend moved $inst
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
      for {set column [expr {[$box xMin] / $bucket}]} {$column <= ([$box xMax] - 1) / $bucket} {incr column} {
        dict lappend occupied [list $row $column] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }

  # the filler goes back wherever it overlaps none of them, and new filler fills the rest
  set kept 0
  set dropped 0
  foreach filler $fillers {
    lassign $filler name master_name location orient status
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x y
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set clash 0
    for {set row [expr {$y / $row_height}]} {$row * $row_height < $y2 && !$clash} {incr row} {
      for {set column [expr {$x / $bucket}]} {$column <= ($x2 - 1) / $bucket && !$clash} {incr column} {
        set key [list $row $column]
        if {![dict exists $occupied $key]} continue
        foreach box [dict get $occupied $key] {
          lassign $box bx1 bx2 by1 by2
          if {$bx1 < $x2 && $bx2 > $x && $by1 < $y2 && $by2 > $y} { set clash 1; break }
        }
      }
    }
    if {$clash} { incr dropped; continue }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr kept
  }
  # the placer keeps the rows it read at legalization, so it reads them again before filling
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set ::fill_prefix "ECOFILL_[clock seconds]_"
  source $::env(FLOW_SCRIPTS)/fill.tcl
  unset ::fill_prefix
  puts "eco: [llength $changed] new or resized cells, [llength $moved] cells placed anew,\
        $dropped filler cells cleared under them, $kept kept"

  # every net on a new, resized or moved cell is routed again
  set touched {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  check_placement -verbose
  puts "eco: round took [expr {([clock seconds] - $eco_start) / 60.0}] minutes"
}
