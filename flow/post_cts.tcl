set block [ord::get_db_block]

# A macro clock pin loads 25 fF, as much as 40 register clock pins. Hung on a register leaf net, it
# slowed that net's edge to 55 ps at the typical corner (route_8). Each macro clock pin therefore
# gets a leaf buffer of its own, a copy of the buffer that drives the nearest register on the same
# clock, driven from that buffer's input net and placed at the register, so that the macro is
# clocked with the registers around it and their leaf net keeps the load it was built for.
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
  set macro_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set leaf [[$register findITerm CLK] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set leaf_input {}
  foreach other [$leaf_buffer getITerms] {
    if { [$other isInputSignal] } {
      set leaf_input $other
    }
  }
  if { ![regexp {^BUF} [[$leaf_buffer getMaster] getName]] } {
    utl::error FLW 974 "$macro_pin: the leaf net [$leaf getName] of [$register getName] has no buffer for a driver"
  }
  $iterm connect [$leaf_input getNet]
  lassign [$register getLocation] x y
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $macro_pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_macro -net_name clknet_macro
  [$iterm getNet] setSigType CLOCK
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  utl::info FLW 973 "$macro_pin on [$buffer getName] ([[$buffer getMaster] getName]) from\
 [[$leaf_input getNet] getName], beside [$register getName]"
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
