# Post-route repair on the routed parasitics, before the final database.
#
# The margins (ps as the SDC, percent of each limit) come from route_8, where this stage's own
# extraction was compared with sign-off's endpoint by endpoint on the same routed database, the
# flow's constraints against the worst of func, shift and capture at sign-off:
#   setup        2  every endpoint within 100 ps of failing read 10 to 37 ps worse here at SS
#                   (worst +32.6 against +49.8), so setup met here is met at sign-off. The
#                   repair stops at its aim: aimed at 0 it left one end of route_18 at -0.0 ps
#                   through four rounds, so it aims 2 ps over.
#   hold        11  at FF, endpoints within 25 ps of failing read up to 4.4 ps better here
#                   (worst +13.2 against +10.8), and a top level takes 4 to 6 ps more from hold
#                   inside a block: 4.4 + 6, rounded up.
#   slew, load   0  sign-off's worst pins read higher here (257.5 against 243.4 ps at SS on
#                   output1940/Y, 11.20 against 10.53 fF on _099943_/Y), so no margin is needed.
# The route_8 comparison was made with every mode's paths in one view. Setup is now judged and
# repaired in the functional view (func_case below), and hold in every mode's.
# A database that meets all four is handed on as it came, with no wire touched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set cap_margin $::env(ECO_CAP_MARGIN)
set report [open $::env(ECO_REPORT) w]
set started [clock seconds]

# the router's own options for these repairs, where it has any
set setup_args [expr { [info exists ::env(PNR_TOOL_ECO_SETUP_ARGS)] ? $::env(PNR_TOOL_ECO_SETUP_ARGS) : {} }]
set hold_args [expr { [info exists ::env(PNR_TOOL_ECO_HOLD_ARGS)] ? $::env(PNR_TOOL_ECO_HOLD_ARGS) : {} }]

# routed parasitics
proc extract_routed { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Setup binds only in the functional mode (the scan clocks have 10 ns), where the functional
# constraints hold test_mode, scan_en and the scan clocks at 0. With them free, the clock selects'
# delays are taken over every state of their other inputs, so each group's tree starts from the
# select's least delay on the capture side and its greatest on the launch side.
proc func_case { on } {
  set ports [get_ports {test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
  if { $on } { set_case_analysis 0 $ports } else { unset_case_analysis $ports }
}

# worst slack, failing endpoints and their total, for each corner and check
proc slack_table { } {
  set rows {}
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      func_case [expr { $delay == "max" }]
      set worst {}
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if { $worst == {} || $slack < $worst } {
          set worst $slack
        }
      }
      set failing [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
      set total 0.0
      foreach path $failing {
        set total [expr { $total + [get_property $path slack] }]
      }
      lappend rows [list $corner [expr { $delay == "max" ? "setup" : "hold" }] $worst [llength $failing] $total]
    }
  }
  return $rows
}

proc endpoints_under { delay margin } {
  func_case [expr { $delay == "max" }]
  set count 0
  foreach corner $::env(CORNERS) {
    incr count [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1]]
  }
  return $count
}

# share of the limit left at the worst pin, in percent
proc limit_left { kind } {
  set slack [sta::max_${kind}_check_slack]
  set limit [sta::max_${kind}_check_limit]
  if { $limit <= 0 } {
    return 100.0
  }
  return [expr { 100.0 * $slack / $limit }]
}

proc write_table { report title rows } {
  puts $report "$title"
  puts $report [format "  %-6s %-6s %10s %10s %12s" corner check worst_ps failing tns_ps]
  foreach row $rows {
    lassign $row corner check worst failing total
    puts $report [format "  %-6s %-6s %10.1f %10d %12.1f" $corner $check $worst $failing $total]
  }
}

# each placed cell with its master, place and the net on each pin
proc cell_states { block } {
  set states [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

set spef [file rootname $::env(ECO_OUTPUT)].spef
extract_routed $spef
set before [slack_table]
set setup_ends [endpoints_under max $setup_margin]
set hold_ends [endpoints_under min $hold_margin]
set slew_left [limit_left slew]
set cap_left [limit_left capacitance]

puts $report "post-route repair of $::env(ECO_INPUT)"
puts $report "margins: setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin %, capacitance $cap_margin %"
write_table $report "before, on the routed parasitics" $before
puts $report [format "endpoints under the margin, both corners counted: setup %d, hold %d" $setup_ends $hold_ends]
puts $report [format "left at the worst pin: slew %.1f %%, capacitance %.1f %%" $slew_left $cap_left]

set needs_design [expr { $slew_left < $slew_margin || $cap_left < $cap_margin }]
if { $setup_ends == 0 && $hold_ends == 0 && !$needs_design } {
  puts $report "nothing to fix: the database is handed on unchanged (cells added 0, resized 0, moved 0,\
 wires destroyed 0, nets routed anew 0)"
  puts $report "runtime [expr { [clock seconds] - $started }] s"
  close $report
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(ECO_OUTPUT)
  puts "nothing to fix, see $::env(ECO_REPORT)"
  exit
}

# repair, with the fillers out of the way and the global routes open for the edits
remove_fillers
set old_cells [cell_states $block]
global_route -start_incremental

if { $needs_design } {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if { $setup_ends > 0 } {
  func_case 1
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_args
  func_case 0
}
if { [endpoints_under min $hold_margin] > 0 } {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose {*}$hold_args
}

# only new and resized cells move: the rest stand LOCKED while the rows are legalized
set new_cells [cell_states $block]
set changed [dict create]
dict for {name state} $new_cells {
  if { ![dict exists $old_cells $name] } {
    dict set changed $name added
  } elseif { [lindex [dict get $old_cells $name] 0] != [lindex $state 0] } {
    dict set changed $name resized
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, moved or lost their cell lose their wires and are routed anew
set new_cells [cell_states $block]
set touched [dict create]
set counts [dict create added 0 resized 0 moved 0 removed 0 rewired 0]
set moved {}
dict for {name state} $new_cells {
  if { ![dict exists $old_cells $name] } {
    dict incr counts added
  } else {
    set old [dict get $old_cells $name]
    if { $old == $state } {
      continue
    }
    if { [lindex $old 0] != [lindex $state 0] } {
      dict incr counts resized
    } elseif { [lrange $old 1 2] != [lrange $state 1 2] } {
      dict incr counts moved
      lappend moved $name
    } else {
      dict incr counts rewired
    }
    foreach {pin net} [lindex $old 3] {
      dict set touched $net 1
    }
  }
  foreach {pin net} [lindex $state 3] {
    dict set touched $net 1
  }
}
dict for {name state} $old_cells {
  if { ![dict exists $new_cells $name] } {
    dict incr counts removed
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}
set destroyed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental

# the router wires every signal net that has no wire now
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
# the flow's own detailed route arguments
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 {*}$route_args
set violations [drt::detailed_route_num_drvs]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction, which drops the router's patches.
write_db $::env(ECO_OUTPUT)
puts $report [format "cells added %d, resized %d, moved %d, removed %d, pins rewired on %d" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
  [dict get $counts rewired]]
if { [llength $moved] > 0 } {
  puts $report "moved without a change of cell: [lrange $moved 0 9]"
}
puts $report [format "nets on changed cells %d, wires destroyed %d, nets routed anew %d" [dict size $touched] \
  $destroyed $unrouted]
puts $report "router violations left: $violations"
if { $violations > 0 } {
  close $report
  utl::error FLW 990 "the router left $violations violations after the post-route repair, see $::env(ECO_DRC_REPORT)"
}

extract_routed $spef
set after [slack_table]
write_table $report "after, on the new routed parasitics" $after
puts $report [format "endpoints under the margin, both corners counted: setup %d, hold %d" \
  [endpoints_under max $setup_margin] [endpoints_under min $hold_margin]]
puts $report [format "left at the worst pin: slew %.1f %%, capacitance %.1f %%" [limit_left slew] [limit_left capacitance]]
puts $report "runtime [expr { [clock seconds] - $started }] s"
close $report
