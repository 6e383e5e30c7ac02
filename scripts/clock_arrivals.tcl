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
puts $out "corner\tpin\tclock\tarrival_ps\tslew_ps\tport"
set count 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { continue }
  set inst [get_full_name [get_cells -of_objects $pin]]
  set role [expr {[dict exists $port_register $inst] ? [dict get $port_register $inst] : "-"}]
  puts $out [join [list $::env(CHECK_CORNER) [get_full_name $pin] [get_full_name $clocks] \
    [format %.2f [get_property $pin arrival_max_rise]] [format %.2f [get_property $pin slew_max]] $role] \t]
  incr count
}
close $out
puts "CLOCK_PINS $count"
puts "PORT_REGISTERS [dict size $port_register]"
