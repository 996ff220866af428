source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# no changes yet: the routed database is written as it is
save_stage eco
