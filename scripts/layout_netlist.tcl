foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# physical cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
