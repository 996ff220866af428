source $::env(FLOW_SCRIPTS)/setup.tcl
read_db $build/eco.odb
set_flow_rc
set_flow_dont_use
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# In shift mode every clock port carries the test clock, so paths between the functional domains,
# which have no hold check in functional mode, are timed for hold against trees of different
# insertion. They are repaired here with the shift constraints alone.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
report_checks -path_delay min -group_path_count 3 -digits 1 > $build/reports/eco_shift_before.hold.txt

# slew limits, then shift hold
eco_begin
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 5 -setup_margin 0
eco_end $build/reports/eco_shift_drc.rpt
save_stage eco_shift
