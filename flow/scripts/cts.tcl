source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage place
source $::env(FLOW_SCRIPTS)/report.tcl
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off the net here and joined to the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# the tree builder's own rule doubles the spacing on the trunk
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -apply_ndr root_only

# each SRAM joins the leaf net whose buffer lies nearest
foreach {iterm root_net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance && [llength [$net getITerms]] > 2} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { set best $root_net }
  $iterm connect $best
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage cts
