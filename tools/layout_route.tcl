# long run of the pass-through bus on M7, with M6 for jogs between tracks
set_net_routing -layers M6-M7 [get_nets $::bus_long_nets]
