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
repair_timing -setup -hold -setup_margin 0 -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L}
global_connect
estimate_parasitics -placement
report_stage route
save_stage route
