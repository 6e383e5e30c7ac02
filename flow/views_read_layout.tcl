# kit, macros and the block's abstract, as a top level reads them
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# abstract
set master [[ord::get_db] findMaster karaj_cce]
if { $master == "NULL" } {
  utl::error FLW 941 "[file tail $::env(VIEWS_LEF)] defines no karaj_cce"
}
if { [$master getType] != "BLOCK" } {
  utl::error FLW 942 "karaj_cce is of class [$master getType], not BLOCK"
}
set abstract [dict create]
set supplies 0
foreach mterm [$master getMTerms] {
  if { [llength [$mterm getMPins]] == 0 } {
    utl::error FLW 943 "abstract pin [$mterm getName] has no shape"
  }
  if { [$mterm getSigType] in {POWER GROUND} } {
    incr supplies
  } else {
    dict set abstract [$mterm getName] [$mterm getIoType]
  }
}
utl::info FLW 944 "abstract: [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um,\
  [dict size $abstract] signal pins, $supplies supply pins, [llength [$master getObstructions]] obstructions"

# routed netlist
read_verilog $::env(VIEWS_NETLIST)
link_design karaj_cce
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macros
  }
}
utl::info FLW 945 "netlist: [llength [$block getInsts]] instances, $macros macros, [llength [$block getNets]] nets"

# ports of the netlist against the pins of the abstract
set mismatches {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  incr ports
  if { ![dict exists $abstract $name] } {
    lappend mismatches "$name is no pin of the abstract"
  } elseif { [dict get $abstract $name] != [$bterm getIoType] } {
    lappend mismatches "$name is [$bterm getIoType] in the netlist, [dict get $abstract $name] in the abstract"
  }
  dict unset abstract $name
}
foreach name [dict keys $abstract] {
  lappend mismatches "$name is no port of the netlist"
}
if { [llength $mismatches] > 0 } {
  utl::error FLW 946 "[llength $mismatches] ports differ: [lrange $mismatches 0 9]"
}
utl::info FLW 947 "$ports ports match the abstract's signal pins in name and direction"

# every cell of the scan chain definition in the netlist, with its master
set stream [open $::env(VIEWS_SCAN)]
set cells 0
set missing {}
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  if { [lindex $fields 0] != "cell" } {
    continue
  }
  incr cells
  set name [string map {[ \\[ ] \\]} [lindex $fields 4]]
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != [lindex $fields 5] } {
    lappend missing [lindex $fields 4]
  }
}
close $stream
if { $cells == 0 || [llength $missing] > 0 } {
  utl::error FLW 948 "$cells scan cells, [llength $missing] not in the netlist as listed: [lrange $missing 0 9]"
}
utl::info FLW 949 "$cells cells of the scan chain definition are in the netlist with their masters"
