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

# SLVT buffers: with LVT ones the register tree reached 373 ps at SS (r06). The tree builder's
# own rule doubles the spacing on the trunk.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable -apply_ndr root_only

# Each SRAM gets a buffer of its own beside its clock pin. The buffer is fed from the net that
# drives the nearest leaf buffer of the SRAM's own register tree, so it stands as a sibling of
# that leaf. Joined to a leaf net directly, SRAMs 40 to 50 um from the nearest leaf buffer were
# clocked up to 45 ps after the latest flop. Leaf nets of other domains and of gated branches lie
# close by too, so the name must match. The buffer is a BUFx12 because an SRAM's clock pin is
# 25 fF: behind BUFx4 the SRAMs came 3 to 29 ps after the latest flop at SS and core_clk's skew
# read 87.6 ps after this stage (r14's first tree).
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {iterm root_net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  set leaf_pattern "clknet_leaf_*_[$root_net getName]_regs"
  foreach net [$block getNets] {
    if {![string match $leaf_pattern [$net getName]]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of [$root_net getName] for [[$iterm getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]

  # the buffer sits outside the 2 um halo, on the side where the pins are
  set macro [$iterm getInst]
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  $buffer setLocation [expr {round($x + $side * 3.0 * $dbu)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "sram clock: %s from %s, leaf buffer %.1f um away" [$macro getName] [$feed getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/cts_hclk.tcl
source $::env(FLOW_SCRIPTS)/cts_lane.tcl

repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 5 -hold_margin 13 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_stage cts
save_stage cts
