# Clock arrival and slew at every register clock pin of the routed design, at one corner, in the
# functional mode with clocks propagated through the built tree, for scripts/clock_arrivals.py.
# A register is a port register where an input port reaches its data pins or it reaches an output
# port. test_mode and scan_en are held by case analysis in the functional mode, and the clock ports
# start clocks, so they are left out.
# Environment: CHECK_LEFS, CHECK_DEF, CHECK_LIBS, CHECK_SPEF, CHECK_SDC, CHECK_CORNER, CHECK_OUT.
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }

set held {test_mode scan_en core_clk rx_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $held} { continue }
  lappend inputs $port
}
set outputs [get_ports -filter "direction == output"]

set port_register [dict create]
# ends and starts that are ports themselves (a port-to-port path) have no register
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[catch {get_full_name [get_cells -of_objects $pin]} inst]} { continue }
  dict set port_register $inst input
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[catch {get_full_name [get_cells -of_objects $pin]} inst]} { continue }
  if {[dict exists $port_register $inst]} { dict set port_register $inst both } else { dict set port_register $inst output }
}

set out [open $::env(CHECK_OUT) w]
puts $out "corner\tpin\tclock\tarrival_ps\tslew_ps\tport\tnet\tdriver\tdriver_input_slew_ps"
set count 0
set net_driver [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { continue }
  set inst [get_full_name [get_cells -of_objects $pin]]
  set role [expr {[dict exists $port_register $inst] ? [dict get $port_register $inst] : "-"}]

  # the leaf net and the cell that drives it, to tell which part of the tree a slow edge comes from
  set leaf [get_nets -of_objects $pin]
  set net [get_full_name $leaf]
  if {![dict exists $net_driver $net]} {
    set master port
    set input_slew 0
    set driver [get_pins -of_objects $leaf -filter "direction == output"]
    if {[llength $driver]} {
      set cell [get_cells -of_objects [lindex $driver 0]]
      set master [get_property $cell ref_name]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $input clocks]] == 0} { continue }
        set input_slew [expr {max($input_slew, [get_property $input slew_max])}]
      }
    }
    dict set net_driver $net [list $master [format %.2f $input_slew]]
  }
  puts $out [join [list $::env(CHECK_CORNER) [get_full_name $pin] [get_full_name $clocks] \
    [format %.2f [get_property $pin arrival_max_rise]] [format %.2f [get_property $pin slew_max]] $role \
    $net {*}[dict get $net_driver $net]] \t]
  incr count
}
close $out
puts "CLOCK_PINS $count"
puts "PORT_REGISTERS [dict size $port_register]"
