set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

source $platform/liberty_suppressions.tcl
# the FF views carry a few arcs that the SS views lack; both corners use the SS arcs
suppress_message STA 1111

# corners: setup at SS, hold at SS and FF
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib]] 0]
  }
  # the macros have a typical view only, derated in the constraints
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# The flow times the shift paths too. With scan_en left free, every scan input gets hold repair
# and the enable net is buffered. The enable and the chain outputs are timed for setup only.
# Shift mode gives the enable 7 ns after its 3 ns input delay at 100 MHz, and in functional
# mode it is constant, so its tree is held to 6 ns. Shift timing itself is judged by the shift
# mode's sign-off.
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  set_input_delay -max 0 -clock core_clk [get_ports scan_en]
  set_max_delay 6000 -from [get_ports scan_en]
  set_output_delay -max 0 -clock core_clk [get_ports scan_out*]
}

proc set_flow_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # no resistance on M8 and M9 in the platform, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  # clock wires are estimated on M5 and M6, not the platform's 51 ohm/um average
  set_wire_rc -clock -layers {M5 M6}
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*}
}

proc load_stage {name} {
  read_db $::env(FLOW_BUILD)/$name.odb
  read_constraints
  set_flow_rc
  set_flow_dont_use
}

proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb.tmp
  file rename -force $::env(FLOW_BUILD)/$name.odb.tmp $::env(FLOW_BUILD)/$name.odb
}
