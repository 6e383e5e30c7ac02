source /opt/signoff/sdc.tcl

# Layout only. Every clock is defined and test_mode and scan_en are left free, so that one
# session times the functional, shift and capture paths and repair mends all of them. Sign-off
# times each mode by its own constraints.

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# receive bus clock
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
set_clock_uncertainty -setup 38 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# scan clocks, rising 2 ns apart
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2000 7000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {4000 9000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {6000 11000} [get_ports scan_clk3]
set_clock_uncertainty -setup 33 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# The clock muxes pass either the functional clocks or the scan clocks, never both, and no
# signal crosses between core_clk and rx_clk.
set_clock_groups -physically_exclusive -group {core_clk rx_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set_clock_groups -asynchronous -group {core_clk} -group {rx_clk}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# scan_en and test_mode are static in every mode and held by case analysis at sign-off. scan_en
# keeps a setup bound here, and its hold is not timed, since no register samples it while it
# changes.
set_input_delay -clock scan_clk3 -max 3000 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports scan_en]
# test_mode reaches only the clock muxes, where the timer would take it for the enable of a
# clock gate. It is not timed.
set_false_path -from [get_ports test_mode]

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

# scan ports in functional use
# chains 0 to 13 hold the core_clk flops and chains 14 and 15 the rx_clk flops.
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

# every data port in scan test
# inputs count from the last group's edge and outputs from the first group's, as in the test
# modes' own constraints.
set launch [at_mean_arrival scan_clk3]
set strobe [at_mean_arrival scan_clk0]
set test_inputs [get_ports -filter {direction == input && name !~ *clk* && name != test_mode && name != scan_en}]
set_input_delay {*}$launch -max 3000 -add_delay $test_inputs
set_input_delay {*}$launch -min 0 -add_delay $test_inputs
set_output_delay {*}$strobe -max 3000 -add_delay [all_outputs]
set_output_delay {*}$strobe -min 0 -add_delay [all_outputs]
