set block [ord::get_db_block]

# macro clock pins onto the leaf net of the nearest register
foreach entry $::macro_clock_pins {
  lassign $entry iterm registers
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set nearest {}
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == {} || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $register]
    }
  }
  set register [lindex $nearest 1]
  set leaf [[$register findITerm CLK] getNet]
  $iterm connect $leaf
  utl::info FLW 973 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName],\
 beside [$register getName]"
}

# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(PNR_LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold, both corners, functional and test paths
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
