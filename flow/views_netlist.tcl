read_db $::env(VIEWS_ODB)

# fill, decap and tap cells have no logic and no signal pins
write_verilog -remove_cells $::env(VIEWS_REMOVE_CELLS) $::env(VIEWS_OUT)
