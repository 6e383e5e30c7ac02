source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# receive bus clock
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
set_clock_uncertainty -setup 38 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# functional mode
# test_mode low has every clock mux pass core_clk or rx_clk.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps the clock gates on their enables and the scan flops on their data pins.
set_case_analysis 0 [get_ports scan_en]
# the scan clocks are held low in functional use, so that none reaches a register through the
# terms that keep a clock mux free of glitches.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

set core [at_mean_arrival core_clk]

# control link, west edge
set control_inputs [get_ports {ctl_in_valid ctl_in_flit[*] ctl_out_credit[*]}]
set_input_delay {*}$core -max 555 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set control_outputs [get_ports {ctl_in_credit[*] ctl_out_valid ctl_out_flit[*]}]
set_output_delay {*}$core -max 555 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# descriptors, transmit decisions and core reset, east edge
set host_inputs [get_ports {desc_valid desc_data[*] tx_ready core_rst_n}]
set_input_delay {*}$core -max 445 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set host_outputs [get_ports {desc_ready tx_valid tx_data[*]}]
set_output_delay {*}$core -max 445 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

set rx [at_mean_arrival rx_clk]

# pass-through bus, north and south edges
set bus_inputs [get_ports {rx_in_data[*] rx_in_sideband[*] rx_rst_n}]
set_input_delay {*}$rx -max 575 $bus_inputs
set_input_delay {*}$rx -min 0 $bus_inputs
set bus_outputs [get_ports {rx_out_data[*] rx_out_sideband[*]}]
set_output_delay {*}$rx -max 575 $bus_outputs
set_output_delay {*}$rx -min 0 $bus_outputs

# scan ports
# chains 0 to 13 hold the core_clk flops and chains 14 and 15 the rx_clk flops, so each
# scan port is timed in the domain of its chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$core -max 445 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core -max 445 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set rx_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$rx -max 445 $rx_scan_inputs
set_input_delay {*}$rx -min 0 $rx_scan_inputs
set rx_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$rx -max 445 $rx_scan_outputs
set_output_delay {*}$rx -min 0 $rx_scan_outputs
