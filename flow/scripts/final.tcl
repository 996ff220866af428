source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage route
write_def $build/final.def
write_verilog $build/final.v
save_stage final
