source [file join [file dirname [info script]] check_macros.tcl]
source [file join [file dirname [info script]] macro_pin_room.tcl]
