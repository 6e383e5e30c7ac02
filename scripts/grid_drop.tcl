# Static drop of one supply net, for designing the grid (not a sign-off check: sign-off's IR check
# judges the final layout). The net is fed at points on M9 (each a
# square of the given size), each instance draws the power of a table (instance, watts), and the
# drop is reported at every instance pin. Layer resistances follow the platform's wire and via
# values at minimum width; the kit gives M8 and M9 none, so they take M7's sheet resistance.
# With DROP_TRIAL_PDN set, the supply wiring is removed first and that grid script is built in its
# place, so that grid designs can be compared on one placement.
# Environment: DROP_ODB, DROP_NET, DROP_POWER (TSV: instance<TAB>...<TAB>total_w, header line),
# DROP_SOURCES (lines "x y" in um), DROP_SOURCE_UM (square size), DROP_VOLTS, DROP_SCALE
# ("LAYER factor ..." to scale a layer's resistance), DROP_OUT (voltage file).
read_db $::env(DROP_ODB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
if {[info exists ::env(DROP_TRIAL_PDN)] && $::env(DROP_TRIAL_PDN) ne ""} {
  foreach name {VDD VSS} { foreach wire [[$block findNet $name] getSWires] { odb::dbSWire_destroy $wire } }
  source $::env(DROP_TRIAL_PDN)
  pdngen
}
set dbu [$block getDbUnitsPerMicron]
# ohm a square (wires) and ohm a cut (vias)
set ohms {M1 1.2675 M2 0.8322 M3 0.6538 M4 0.4874 M5 0.4632 M6 0.3796 M7 0.4010 M8 0.4010 M9 0.4010
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V0 0.0}
set scale [expr {[info exists ::env(DROP_SCALE)] ? $::env(DROP_SCALE) : ""}]
dict for {layer value} $ohms {
  if {[dict exists $scale $layer]} { set value [expr {$value * [dict get $scale $layer]}] }
  [$tech findLayer $layer] setResistance $value
}
set net [$block findNet $::env(DROP_NET)]
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(DROP_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}
set names [dict create]
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] $inst }
set table [open $::env(DROP_POWER)]
gets $table
set total 0.0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {![dict exists $names [lindex $fields 0]]} { puts "DROP missing [lindex $fields 0]"; continue }
  set inst [dict get $names [lindex $fields 0]]
  set watts [lindex $fields end]
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
close $table
puts "DROP power [format %.2f [expr {$total * 1e3}]] mW"
# feed points: the net's pins become wires, and one pin of squares at the points feeds the net
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
if {$term eq ""} { set term [odb::dbBTerm_create $net feed] }
set pin [odb::dbBPin_create $term]
set half [expr {round($::env(DROP_SOURCE_UM) * $dbu / 2)}]
set m9 [$tech findLayer M9]
set points [open $::env(DROP_SOURCES)]
set count 0
while {[gets $points line] >= 0} {
  if {[llength $line] < 2} { continue }
  lassign $line x y
  set cx [expr {round($x * $dbu)}]; set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr count
}
close $points
$pin setPlacementStatus FIRM
puts "DROP sources $count"
analyze_power_grid -net $::env(DROP_NET) -voltage_file $::env(DROP_OUT)
