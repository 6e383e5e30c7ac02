create_clock -name core_clk -period 1111 [get_ports core_clk]

# the control link is 64 bits wide, so bit 64 matches nothing
set_input_delay -clock core_clk -max 555 [get_ports {ctl_in_flit[64]}]
