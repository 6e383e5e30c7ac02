# setup is repaired on placement wires here. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source [file join [file dirname [info script]] check_supply.tcl]
