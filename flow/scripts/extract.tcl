source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage route

# the kit has one rule set, used at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route.spef
