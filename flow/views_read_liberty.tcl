set corner $::env(VIEWS_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)

set cell [get_lib_cells -quiet karaj_cce_$corner/karaj_cce]
if { [llength $cell] != 1 } {
  utl::error FLW 951 "[file tail $::env(VIEWS_LIB)] has no cell karaj_cce in a library karaj_cce_$corner"
}

# pins against the abstract
set abstract [dict create]
foreach mterm [[[ord::get_db] findMaster karaj_cce] getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set mismatches {}
foreach pin [get_lib_pins karaj_cce_$corner/karaj_cce/*] {
  set name [get_name $pin]
  if { ![dict exists $abstract $name] } {
    lappend mismatches "$name is no pin of the abstract"
  } elseif { [dict get $abstract $name] != [get_property $pin direction] } {
    lappend mismatches "$name is [get_property $pin direction], [dict get $abstract $name] in the abstract"
  }
  dict unset abstract $name
}
foreach name [dict keys $abstract] {
  lappend mismatches "$name is missing"
}
if { [llength $mismatches] > 0 } {
  utl::error FLW 952 "[llength $mismatches] pins differ from the abstract: [lrange $mismatches 0 9]"
}

# arcs by kind, and the pins that have none
set roles [dict create]
set timed [dict create]
foreach arcs [$cell timing_arc_sets] {
  dict incr roles [$arcs role]
  dict set timed [get_name [$arcs from]] 1
  dict set timed [get_name [$arcs to]] 1
}
utl::info FLW 953 "karaj_cce_$corner: [llength [get_lib_pins karaj_cce_$corner/karaj_cce/*]] pins, arcs $roles"

# In the functional mode the scan clocks, scan_en and test_mode are constant, and bits 63 to 42
# of desc_data are reserved and read by no cell, so these pins carry no arc.
set untimed {}
foreach pin [get_lib_pins karaj_cce_$corner/karaj_cce/*] {
  set name [get_name $pin]
  if { ![dict exists $timed $name]
       && ![regexp {^(scan_clk[0-3]|scan_en|test_mode|desc_data\[(4[2-9]|5[0-9]|6[0-3])\])$} $name] } {
    lappend untimed $name
  }
}
if { [llength $untimed] > 0 } {
  utl::error FLW 954 "[llength $untimed] pins have no timing arc: [lrange $untimed 0 9]"
}

# one instance of the block in a top of its own, with every pin on a port of the same name
set buses [dict create]
foreach pin [get_lib_pins karaj_cce_$corner/karaj_cce/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    set top [expr { [dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit }]
    dict set buses $bus [list $direction $top]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set declarations {}
set connections {}
dict for {name bus} $buses {
  lassign $bus direction top
  lappend declarations [expr { $top < 0 ? "  $direction $name;" : "  $direction \[$top:0\] $name;" }]
  lappend connections "    .$name\($name\)"
}
set wrapper $::env(VIEWS_WORK)/karaj_cce_top_$corner.v
set stream [open $wrapper w]
puts $stream "module karaj_cce_top ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  karaj_cce block (\n[join $connections ,\n]);\nendmodule"
close $stream
read_verilog $wrapper
link_design karaj_cce_top

# the functional clocks, as the functional mode creates them, on the instance's clock pins
set stream [open $::env(VIEWS_SDC)]
foreach line [split [read $stream] \n] {
  if { [string match "create_clock *" $line] } {
    eval $line
  }
}
close $stream
with_output_to_variable periods {report_check_types -min_period -verbose}
puts $periods
if { ![regexp {Pin: (\S+).*?(-?[0-9.]+) +period.*?(-?[0-9.]+) +slack} $periods -> pin period slack] } {
  utl::error FLW 955 "no minimum period check on the instance"
}
utl::info FLW 956 "karaj_cce_$corner in a top: worst minimum period check at $pin, slack $slack ps of $period ps"
