# the router's database can be read only by the router, so it writes the netlist for equivalence itself
read_db $::env(PLACED_ODB)
write_verilog $::env(PLACED_NETLIST)
