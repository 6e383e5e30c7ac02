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

# The clock roots are gates: the four shift groups' clock selects and the bus clock's select, each
# fed by the clock ports through their port buffers. Left to itself the tree builder balanced the
# groups in front of the selects, with a different chain of buffers before each select and before
# each of the two pins of one select that take the functional clock. The clock paths of two groups
# then parted at the port buffer, so that the late and early derates of the whole tree, some 450 ps,
# stood between a register of one group and one of another (route_17's worst paths, from the class
# windows into the queue state and between windows). The nets from the port buffers to the selects
# are kept as they are, so the groups part at the selects and the builder balances them behind.
set root_nets {}
set feed_nets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" || ![regexp {^(core_clk|rx_clk|scan_clk[0-3])$} [$port getName]] } {
    continue
  }
  set todo [list $net]
  while { [llength $todo] } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^BUF} $master] } {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif { [regexp {^(OA222|AO222|AO22|OA22)} $master] } {
        set out [[$inst findITerm Y] getNet]
        if { [lsearch -exact $root_nets [$out getName]] < 0 } {
          lappend root_nets [$out getName]
        }
        if { [lsearch -exact $feed_nets [$net getName]] < 0 } {
          lappend feed_nets [$net getName]
        }
      } else {
        utl::error FLW 975 "clock port [$port getName] reaches [$inst getName] ($master) before a select"
      }
    }
  }
}
if { [llength $root_nets] != 5 } {
  utl::error FLW 976 "expected five clock selects, found [llength $root_nets]: $root_nets"
}
utl::info FLW 977 "clock selects: $root_nets"
utl::info FLW 978 "nets into the selects kept as they are: $feed_nets"
set_dont_touch [get_nets $feed_nets]
