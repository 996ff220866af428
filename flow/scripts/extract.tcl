source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $::env(EXTRACT_STAGE)

# the kit has one rule set, used at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_STAGE).spef
