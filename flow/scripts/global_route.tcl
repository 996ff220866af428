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

# repair with routed estimates, then legalize and reroute what moved
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -repair_tns 20 -max_passes $::env(REPAIR_PASSES)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route
