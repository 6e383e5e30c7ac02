read_db $::env(VIEWS_ODB)

# every layer in use is blocked over the whole outline, so the top routes only to the pins
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
