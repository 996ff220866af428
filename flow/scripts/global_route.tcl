source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage cts
source $::env(FLOW_SCRIPTS)/report.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# signals on M2 to M7, layer adjustments from the congestion map
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair with routed estimates, then legalize and reroute what moved. Sign-off read hold at FF
# 7.3 ps below the flow's figure at this stage (r09: +5.0 here, -2.3 there), so the hold margin
# is 13 ps. The slew margin of 20% covers the routed nets' detour from the global route. A long
# net can read far slower routed than estimated here, so no driver keeps over 100 um of wire.
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 10
repair_timing -setup -hold -setup_margin 0 -hold_margin 13 -repair_tns 20 -max_passes $::env(REPAIR_PASSES)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
