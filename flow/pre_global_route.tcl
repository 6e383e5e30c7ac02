set block [ord::get_db_block]

# The joint repair of setup and hold after the tree stops short of the hold margin, while a pass
# of hold alone in a new session reaches it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
report_worst_slack -min -digits 1

# The platform keeps a quarter of every layer back. M2 keeps that for the pins, while M3 and the
# upper layers, which carry few pins, give the channel between the macro rows more tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# bus nets from the stage-one flops forward to the next registers, through repeaters and the
# reset gates
set ::bus_long_nets {}
set group [$block findGroup rx_stage1_band]
if { $group == "NULL" } {
  utl::error FLW 981 "the stage-one band has no group"
}
set pending {}
foreach inst [$group getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend pending [list [$iterm getNet] 0]
    }
  }
}
set seen [dict create]
while { [llength $pending] > 0 } {
  lassign [lindex $pending end] net depth
  set pending [lrange $pending 0 end-1]
  if { [$net getSigType] != "SIGNAL" || [dict exists $seen [$net getName]] || $depth > 6 } {
    continue
  }
  dict set seen [$net getName] 1
  lappend ::bus_long_nets [$net getName]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![regexp {^(SDF|DFF|DLL|DHL|ICG|fake)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [list [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
}
utl::info FLW 982 "[llength $::bus_long_nets] bus nets run between the bands"

# the router's own settings for routing
if { [info exists ::env(PNR_TOOL_ROUTE_TCL)] } {
  source $::env(PNR_TOOL_ROUTE_TCL)
}
