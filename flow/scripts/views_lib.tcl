source $::env(FLOW_SCRIPTS)/views_common.tcl
set corner $::env(VIEW_CORNER)

read_corner_libraries $corner
read_db $build/final.odb
read_mode_constraints $::env(SDC_FUNC) {set_driving_cell set_load}
read_spef $views/tsc_$corner.spef

write_timing_model -library_name tsc_$corner -cell_name tsc $views/tsc_$corner.lib.tmp
save_view $views/tsc_$corner.lib
