set block [ord::get_db_block]

# the router's own settings for the tree
if { [info exists ::env(PNR_TOOL_CTS_TCL)] } {
  source $::env(PNR_TOOL_CTS_TCL)
}

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked apart from the registers
# around them. Their clock pins leave the tree now and join the leaf net of the nearest register
# on the same clock once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { ![get_property $pin is_register_clock] } {
      continue
    }
    set registers {}
    foreach other [$net getITerms] {
      if { [regexp {^(SDF|DFF)} [[[$other getInst] getMaster] getName]] } {
        lappend registers [$other getInst]
      }
    }
    if { [llength $registers] == 0 } {
      utl::error FLW 971 "[$inst getName]/[[$iterm getMTerm] getName] shares its clock with no register"
    }
    lappend ::macro_clock_pins [list $iterm $registers]
    $iterm disconnect
  }
}
utl::info FLW 972 "[llength $::macro_clock_pins] macro clock pins wait for the tree"
