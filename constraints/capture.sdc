source /opt/signoff/sdc.tcl

# scan clocks, rising 2 ns apart
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2000 7000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {4000 9000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {6000 11000} [get_ports scan_clk3]
set_clock_uncertainty -setup 33 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# capture mode
# test_mode high has every clock mux pass the scan clock of its group.
set_case_analysis 1 [get_ports test_mode]
# scan_en low keeps the clock gates on their enables and the scan flops on their data pins.
set_case_analysis 0 [get_ports scan_en]
# core_clk and rx_clk are held low during scan test, so that neither reaches a register through
# the terms that keep a clock mux free of glitches.
set_case_analysis 0 [get_ports {core_clk rx_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# every port
# inputs count from the last group's edge and outputs from the first group's, so that the
# 3.0 ns budget leaves at least 1 ns to the register of any group.
set launch [at_mean_arrival scan_clk3]
set strobe [at_mean_arrival scan_clk0]
set inputs [get_ports -filter {direction == input && name !~ *clk*}]
set_input_delay {*}$launch -max 3000 $inputs
set_input_delay {*}$launch -min 0 $inputs
set_output_delay {*}$strobe -max 3000 [all_outputs]
set_output_delay {*}$strobe -min 0 [all_outputs]
