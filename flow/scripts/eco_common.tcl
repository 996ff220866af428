# An ECO round on a routed database: the cells as they were, fillers out and the global route
# opened, then the caller's repair, then only new and resized cells placed and their nets routed
# again.
proc eco_begin {} {
  global eco_before
  set block [ord::get_db_block]
  set eco_before {}
  foreach inst [$block getInsts] {
    dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
}

proc eco_end {drc_report} {
  global eco_before
  set block [ord::get_db_block]

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco_before $name] \
        && [lindex [dict get $eco_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  source $::env(FLOW_SCRIPTS)/fill.tcl

  # every net on a new, resized or moved cell is routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] \
        && [dict get $eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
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
}
