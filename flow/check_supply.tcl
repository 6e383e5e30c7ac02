set block [ord::get_db_block]

# every supply pin on its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open] > 0 } {
  utl::error FLW 931 "[llength $open] supply pins without a net, such as [lrange $open 0 4]"
}

# every net reaches the grid, before placement by its macros and taps alone
set stage_args {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    set stage_args -floorplanning
    break
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    check_power_grid -net [$net getName] {*}$stage_args
  }
}
