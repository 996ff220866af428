source /opt/signoff/sdc.tcl

# test clock on every clock port, ps
create_clock -name test_clk -period 10000.0 [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}]
set_clock_uncertainty -setup 100 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# shift mode selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM Liberty is a typical view only, so its delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]

# every port
set tester [at_mean_arrival test_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 3000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
