source [file join [file dirname [info script]] scan_swap.tcl]
source $::env(PNR_FLOORPLAN_DIR)/regions.tcl
