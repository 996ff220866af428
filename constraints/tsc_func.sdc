source /opt/signoff/sdc.tcl

# clocks, ps
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name hclk -period 4000.0 [get_ports hclk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 3555.6 [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks rx_clk*]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode keeps the scan muxes on the data input
set_case_analysis 0 [get_ports scan_en]

# The test controller holds the chain inputs low outside shift mode, and each chain output is
# gated by scan_en in the layout, so no functional path starts or ends on a chain port.
set_case_analysis 0 [get_ports scan_in*]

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

# lanes, against rx_clkN at the pin
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list rx_data$lane* rx_valid$lane rx_rst_n$lane]]
  set_input_delay -clock rx_clk$lane -max 1420 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 200 $lane_inputs
}

# equalizer and core reset
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports {eq_ready core_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {eq_ready core_rst_n}]
set_output_delay {*}$core_outside -max 400 [get_ports {eq_data* eq_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {eq_data* eq_valid}]

# register port
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$bus_outside -max 2000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 2000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# lane crossings
# Every lane clock is asynchronous to core_clk. Each crossing keeps a setup bound without
# clock latency and has no hold check. The Gray pointers are bound to 600 ps from launch to the
# first synchronizer stage; only the first stage of u_sync_wptr and u_sync_rptr has a foreign
# driver, so the clock-to-synchronizer bound reaches exactly that stage.
foreach lane {0 1 2 3} {
  set lane_cells "g_lane\[$lane\].u_lane"
  set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_cells $lane_cells.u_sync_wptr.*]
  set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $lane_cells.u_sync_rptr.*]

  # FIFO words, lane reset, error toggle; core reset into the lane
  set_max_delay 889 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]

  # asynchronous crossings have no hold relation
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# register port crossings
# Request and acknowledge toggles with held data, and the forwarded resets, both ways.
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# asynchronous crossings have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
