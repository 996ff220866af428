source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $::env(FLOW_BUILD)/global_route.odb
set_flow_rc
set_flow_dont_use
source $::env(FLOW_SCRIPTS)/report.tcl

# Shift mode: every clock port carries the test clock, so paths between domains meet trees of
# different insertion. Their hold is repaired here on the global route's parasitics, with both
# modes loaded so that no hold buffer takes a functional path's setup slack.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/merged_modes.tcl
read_merged_constraints
estimate_parasitics -global_routing
report_stage shift_hold_before_repair
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 13 -setup_margin 0 -repair_tns 100
# the last repair before detailed routing: electrical limits over what timing repair has changed
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 10
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_shift_hold.rpt

estimate_parasitics -global_routing
report_stage shift_hold
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
save_stage shift_hold
