set corner $::env(VIEWS_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design karaj_cce

# parasitics on every net that has a load
if { [info exists ::env(VIEWS_SPEF)] } {
  read_spef $::env(VIEWS_SPEF)
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  puts $report
  if { ![regexp {Found ([0-9]+) unannotated drivers} $report -> unannotated]
       || ![regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial] } {
    utl::error FLW 961 "no count of unannotated drivers"
  }
  set block [ord::get_db_block]
  set drivers 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        incr drivers
        break
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
        break
      }
    }
  }

  # A driver whose net reaches no pin has no wire to extract, such as an unused macro output
  # or the carry of a full adder whose sum alone is used.
  set loaded {}
  foreach line [lrange [split $report \n] 1 $unannotated] {
    set name [string trim $line]
    set slash [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]]]
    set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]] }]
    if { $iterm == "NULL" } {
      lappend loaded $name
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      lappend loaded $name
      continue
    }
    foreach other [$net getITerms] {
      if { [$other isInputSignal] } {
        lappend loaded $name
        break
      }
    }
  }
  if { [llength $loaded] > 0 || $partial > 0 } {
    utl::error FLW 962 "[llength $loaded] nets with loads and $partial in part lack parasitics: [lrange $loaded 0 9]"
  }
  utl::info FLW 963 "[file tail $::env(VIEWS_SPEF)]: [expr { $drivers - $unannotated }] of $drivers driven nets annotated;\
    $unannotated drive no load and have no wire"
}

# constraints of a mode, with the clock tree of the netlist
if { [info exists ::env(VIEWS_SDC)] } {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  check_setup -verbose
  utl::info FLW 964 "[file tail $::env(VIEWS_SDC)]: [llength [all_clocks]] clocks, checked"
}
