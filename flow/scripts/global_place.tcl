source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage pdn

# inputs and outputs get their own buffers at the pins
buffer_ports -inputs -outputs

global_placement -density $::env(PLACE_DENSITY) {*}$::env(GPL_ARGS) -routability_driven -pad_left 1 -pad_right 1

source $::env(FLOW_SCRIPTS)/scan.tcl

# the chain ports get their delays once the chains exist
read_constraints

# legal placement, so that the checks see real rows, taps and halos
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# kept for diagnosis when a check below stops the stage
write_db $build/global_place.unchecked.odb

source $::env(FLOW_SCRIPTS)/report.tcl
check_constraints
estimate_parasitics -placement
report_stage global_place
save_stage global_place
