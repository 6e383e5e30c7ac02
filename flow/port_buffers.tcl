# Port buffers for clock ports, on the repaired routed database.
#
# Every port that switches must reach the block through a buffer (sign-off's electrical check).
# The scan stitch buffers core_clk and the scan clocks at their pins. rx_clk drives the bus clock's
# select, which stands beside the other selects far from its pin, and the clock tree stage keeps
# the nets into the selects as they are (flow/pre_cts.tcl), so its pin would drive the select's two
# inputs over the whole wire. This stage puts a buffer at the pin of each clock port whose net has
# no buffer as its only load, places it, and routes the two nets again; no other cell moves and no
# other wire changes, so the repaired timing of the core clock stands.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORTS_INPUT) $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set buffer_cell BUFx12f_ASAP7_75t_R
set report [open $::env(PORTS_REPORT) w]

# setup in the functional view, as the post-route repair judges it (flow/eco.tcl), hold in every
# mode's
proc worst { delay } {
  set func_ports [get_ports {test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
  if { $delay == "max" } {
    set_case_analysis 0 $func_ports
  }
  set worst {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if { $worst == {} || $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $delay == "max" } {
    unset_case_analysis $func_ports
  }
  return $worst
}
proc slack_line { } {
  return [format "worst setup %.1f ps, worst hold %.1f ps, both corners" [worst max] [worst min]]
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts $report "port buffers on $::env(PORTS_INPUT)"
puts $report "before: [slack_line]"

set ports {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if { [llength [get_clocks -quiet $name]] == 0 } {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set master [[[lindex $loads 0] getInst] getMaster]
    if { [regexp {^BUF} [$master getName]] } {
      continue
    }
  }
  lappend ports $name
}

remove_fillers
global_route -start_incremental
set touched {}
foreach name $ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  unset_dont_touch [get_nets [$net getName]]
  # just inside the core, in front of the pin
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port]
  set new_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  $new_net setSigType CLOCK
  lappend touched $net $new_net
  puts $report "$name: [get_full_name $buffer] ($buffer_cell) at the pin drives [expr {[llength [$new_net getITerms]] - 1}] pins on [$new_net getName]"
}
if { [llength $ports] == 0 } {
  puts $report "every clock port drives a buffer: nothing to do"
}

# only the new buffers are placed; every other cell stands LOCKED while the rows are legalized
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![string match *_port_buffer* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $::env(PORTS_DRC_REPORT) -verbose 1 {*}$route_args
set violations [drt::detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(PORTS_OUTPUT)

puts $report "router violations left: $violations"
if { $violations > 0 } {
  close $report
  utl::error FLW 991 "the router left $violations violations after the port buffers, see $::env(PORTS_DRC_REPORT)"
}
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts $report "after: [slack_line]"
close $report
