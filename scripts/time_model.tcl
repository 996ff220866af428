# The block's timing model timed as a chip reads it: the model cell instantiated in a wrapper
# with the block's ports, read by OpenSTA alone (sta), propagated clocks with no tree above the
# block, the specification's load at each output and no external delay. Called by
# check_timing_model.tcl with TIME_MODEL_SETUP, the path of a setup file that names the model,
# the wrapper, the clock periods, the ports to time and the file for the figures.
source $::env(TIME_MODEL_SETUP)

read_liberty $model_file
read_verilog $wrapper_file
link_design tsc_top

foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $load [all_outputs]

source [file join [file dirname [info script]] sta_paths.tcl]

set out [open $figures_file w]
foreach entry $outputs {
  lassign [split $entry :] clock port
  set_output_delay 0 -clock $clock [get_ports $port]
  foreach edge {rise fall} {
    puts $out [list $port clock-to-output $edge [path_arrival -${edge}_to [get_ports $port] -path_delay max]]
    puts $out [list $port early-clock-to-output $edge [path_arrival -${edge}_to [get_ports $port] -path_delay min]]
  }
}
foreach entry $inputs {
  lassign [split $entry :] clock port
  set_input_delay 0 -clock $clock [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set slack [path_slack -${edge}_from [get_ports $port] -path_delay max]
    puts $out [list $port setup $edge [expr {$slack eq "" ? "" : $period - $slack}]]
    set slack [path_slack -${edge}_from [get_ports $port] -path_delay min]
    puts $out [list $port hold $edge [expr {$slack eq "" ? "" : -$slack}]]
  }
}
close $out
puts "time_model: figures written to $figures_file"
