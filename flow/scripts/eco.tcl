source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage route
source $::env(FLOW_SCRIPTS)/report.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics, read in from their own session because extraction drops the router's patches
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
report_stage eco_before

# cell positions and masters before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# fillers give way to the new and resized cells
remove_fillers
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin 2 -repair_tns 100 -max_passes $::env(REPAIR_PASSES)

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

check_placement -verbose
save_stage eco

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage eco
