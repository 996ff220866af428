source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $::env(FINAL_STAGE)
write_def $build/final.def
write_verilog $build/final.v
save_stage final

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/routed.png
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/routed_small.png
