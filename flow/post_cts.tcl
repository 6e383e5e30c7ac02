set block [ord::get_db_block]

# A macro clock pin loads 25 fF, as much as 40 register clock pins, so each one gets a leaf buffer
# of its own, a sibling of the register leaf buffers of its clock. The buffer is placed at the
# macro clock pin, because the 25 fF at the end of a wire of 40 um on M5 alone makes a 50 ps edge.
# Its input hangs on the parent net, among those of the register leaf buffers, whose driver is
# nearest the pin, one macro to a parent while others are free, so that no parent driver carries
# the wire to a far macro for another.
set macro_buffer_cell BUFx12_ASAP7_75t_R
set macro_parents {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm registers
  set macro [$iterm getInst]
  set macro_pin "[$macro getName]/[[$iterm getMTerm] getName]"
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  # parent nets of the register leaf buffers
  set parents [dict create]
  foreach register $registers {
    set leaf_buffer [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
    if { ![regexp {^BUF} [[$leaf_buffer getMaster] getName]] } {
      continue
    }
    foreach other [$leaf_buffer getITerms] {
      if { [$other isInputSignal] } {
        set parent [$other getNet]
        dict set parents [$parent getName] $parent
      }
    }
  }

  set nearest {}
  dict for {name parent} $parents {
    set driver [$parent getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    set taken [expr { [lsearch -exact $macro_parents $name] >= 0 }]
    if { $nearest == {} || $taken < [lindex $nearest 0] || ($taken == [lindex $nearest 0] && $distance < [lindex $nearest 1]) } {
      set nearest [list $taken $distance $parent]
    }
  }
  if { $nearest == {} } {
    utl::error FLW 974 "$macro_pin: no register of its clock hangs on a leaf buffer"
  }
  lassign $nearest taken distance parent
  lappend macro_parents [$parent getName]

  # just outside the halo, on the macro edge nearest the pin
  set box [$macro getBBox]
  set step [ord::microns_to_dbu 3.24]
  set edges [list \
    [list [expr { $pin_x - [$box xMin] }] [expr { [$box xMin] - $step }] $pin_y] \
    [list [expr { [$box xMax] - $pin_x }] [expr { [$box xMax] + $step }] $pin_y] \
    [list [expr { $pin_y - [$box yMin] }] $pin_x [expr { [$box yMin] - $step }]] \
    [list [expr { [$box yMax] - $pin_y }] $pin_x [expr { [$box yMax] + $step }]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] edge_distance x y

  $iterm connect $parent
  insert_buffer -buffer_cell $macro_buffer_cell -load_pins [get_pins $macro_pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_macro -net_name clknet_macro
  [$iterm getNet] setSigType CLOCK
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  utl::info FLW 973 "$macro_pin on [$buffer getName] ([[$buffer getMaster] getName]) from [$parent getName],\
 [format %.1f [ord::dbu_to_microns $distance]] um from its driver"
}

# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(PNR_LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup binds only in the functional mode (the scan clocks have 10 ns), where the functional
# constraints hold test_mode, scan_en and the scan clocks at 0; with them free the clock selects'
# delays are taken over every state of their other inputs. Setup is repaired in that view, hold
# with every mode's paths.
set func_ports [get_ports {test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
report_worst_slack -min -digits 1
set_case_analysis 0 $func_ports
report_worst_slack -max -digits 1
repair_timing_helper -setup
unset_case_analysis $func_ports
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
