read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# shift group and functional clock of a clock net, from the ports behind it
proc scan_clock_ports { net } {
  set key [$net getId]
  if { [info exists ::scan_clock_ports($key)] } {
    return $::scan_clock_ports($key)
  }
  set ::scan_clock_ports($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set inputs [list [$inst findITerm CLK]]
    } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
      set inputs {}
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      if { [$input getNet] != "NULL" } {
        lappend ports {*}[scan_clock_ports [$input getNet]]
      }
    }
  }
  set ::scan_clock_ports($key) [lsort -unique $ports]
  return $::scan_clock_ports($key)
}

proc scan_group { inst } {
  set ports [scan_clock_ports [[$inst findITerm CLK] getNet]]
  set groups [lsearch -all -inline -regexp $ports {^scan_clk[0-9]$}]
  set domains [lsearch -all -inline -regexp $ports {^(core_clk|rx_clk)$}]
  if { [llength $groups] != 1 || [llength $domains] != 1 } {
    utl::error FLW 931 "[$inst getName] is clocked from {$ports}"
  }
  return [list [string index [lindex $groups 0] end] [lindex $domains 0]]
}

# Scan inputs reached from a net through buffers and inverters, each as {kind object cells
# inversions}. Timing repair puts buffers and inverter pairs into the scan links, and can hang a
# scan input behind an inverter of the functional logic, so a link is followed through every
# buffer and inverter and its inverters are counted.
proc scan_follow { net cells inversions } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend found [list port $bterm $cells $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDF* $master] && $pin == "SI" } {
      lappend found [list flop $inst $cells $inversions]
    } elseif { [regexp {^(DLL|DHL)} $master] && $pin == "D" } {
      lappend found [list lockup $inst $cells $inversions]
    } elseif { [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master] } {
      set inverting [regexp {^(INV|CKINV)} $master]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set step [expr { $inverting ? "~[$inst getName]" : [$inst getName] }]
          lappend found {*}[scan_follow [$output getNet] [linsert $cells end $step] \
            [expr { $inversions + $inverting }]]
        }
      }
    }
  }
  return $found
}

proc scan_next { net from } {
  set found [scan_follow $net {} 0]
  if { [llength $found] != 1 } {
    set names [lmap target $found { [lindex $target 1] getName }]
    utl::error FLW 932 "[llength $found] scan inputs follow $from: {$names}"
  }
  return [lindex $found 0]
}

# names as the routed netlist writes them, without the escape of an escaped identifier
proc scan_name { object } {
  string map {\\ {}} [$object getName]
}

# scan inputs in chain order
set inputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    lappend inputs [list $chain $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]

# walk every chain from its scan input to a scan output
set chains {}
set visited [dict create]
foreach input $inputs {
  lassign $input chain bterm
  lassign [scan_next [$bterm getNet] [$bterm getName]] kind object cells inversions
  set chain_inversions $inversions
  set entry_cells $cells
  set members {}
  set domains {}
  while { $kind != "port" } {
    set name [$object getName]
    if { [dict exists $visited $name] } {
      utl::error FLW 933 "$name is reached twice, from chains [dict get $visited $name] and $chain"
    }
    dict set visited $name $chain
    lassign [scan_group $object] group domain
    if { $kind == "flop" } {
      lappend domains $domain
    }
    set output {}
    foreach iterm [$object getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend output $iterm
      }
    }
    if { [llength $output] != 1 || [[lindex $output 0] getNet] == "NULL" } {
      utl::error FLW 934 "$name has no single driven output"
    }
    set output [lindex $output 0]
    # the kit's scan flop has only QN, so each flop inverts the bit it passes on
    set own [expr { [[$output getMTerm] getName] == "QN" }]
    set before $chain_inversions
    lassign [scan_next [$output getNet] $name] next_kind next_object cells inversions
    set flips [expr { $own + $inversions }]
    lappend members [list $kind $object $group $before $flips $cells]
    incr chain_inversions $flips
    lassign [list $next_kind $next_object] kind object
  }
  set flops [llength [lsearch -all -index 0 $members flop]]
  set lockups [llength [lsearch -all -index 0 $members lockup]]
  if { $flops == 0 } {
    utl::error FLW 935 "chain $chain holds no flop"
  }
  set first_group [lindex $members 0 2]
  lappend chains [list $chain [$bterm getName] [$object getName] $first_group [lsort -unique $domains] \
    $flops $lockups $chain_inversions $entry_cells $members]
}

# every scan flop on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { ![dict exists $visited [$inst getName]] } {
      utl::error FLW 936 "[$inst getName] is on no chain"
    }
  }
}

set out [open $::env(VIEWS_OUT) w]
puts $out "# Karaj-CCE scan chain definition, format 1
# Written by flow/views_scan.tcl from [file tail $::env(VIEWS_ODB)], by tracing the scan nets.
# Lines that start with # are comments. Fields are separated by one tab, and - stands for an
# empty field. Each chain line is followed by the lines of its cells in shift order.
# Instance names are those of the routed netlist, without the escape of an escaped identifier.
#
# chain lines, first field 'chain'
#   chain        chain number
#   scan_in      scan input port
#   scan_out     scan output port
#   group        shift group of the first flop, 0 to 3, shifted by scan_clk<group>
#   domain       functional clock of the flops
#   length       scan flops in the chain
#   lockups      lockup latches in the chain
#   inversions   inversions between scan_in and scan_out, scan flops and inverters together
#   polarity     'true' where a bit applied at scan_in leaves scan_out unchanged, 'inverted' where
#                it leaves inverted (an odd number of inversions)
#   entry        buffers and inverters from scan_in to the first cell, in order, inverters
#                marked with a leading ~
#
# cell lines, first field 'cell'
#   chain        chain number
#   position     place in the chain, 0 next to scan_in, lockup latches counted as flops
#   kind         'flop' or 'lockup'
#   instance     instance name
#   master       cell of the instance
#   group        shift group of its clock; a lockup latch takes the group of the flop before it
#   load         inversions from scan_in to this cell's scan input, so the cell holds the bit
#                applied at scan_in when even and its complement when odd
#   flips        inversions from this cell's stored bit to the next cell's scan input or to
#                scan_out: 1 for the inverted output of a scan flop, 0 for a lockup latch, plus
#                one for each inverter in the link
#   unload       inversions from this cell's stored bit to scan_out, so the bit leaves scan_out
#                unchanged when even and inverted when odd
#   link         buffers and inverters from this cell's output to the next scan input or to
#                scan_out, in order, inverters marked with a leading ~"
puts $out "#\n# [llength $chains] chains, $scan_flops scan flops"
foreach chain $chains {
  lassign $chain number scan_in scan_out group domains flops lockups inversions entry members
  set polarity [expr { $inversions % 2 ? "inverted" : "true" }]
  set entry [expr { [llength $entry] ? [join [lmap cell $entry { string map {\\ {}} $cell }] ,] : "-" }]
  puts $out [join [list chain $number $scan_in $scan_out $group [join $domains ,] $flops $lockups \
    $inversions $polarity $entry] \t]
  set position 0
  foreach member $members {
    lassign $member kind object cell_group before flips link
    set link [expr { [llength $link] ? [join [lmap cell $link { string map {\\ {}} $cell }] ,] : "-" }]
    puts $out [join [list cell $number $position $kind [scan_name $object] [[$object getMaster] getName] \
      $cell_group $before $flips [expr { $inversions - $before }] $link] \t]
    incr position
  }
  utl::info FLW 937 "scan chain $number: $flops flops, $lockups lockup latches, $inversions inversions, $polarity at $scan_out"
}
close $out
utl::info FLW 938 "scan view: [llength $chains] chains, $scan_flops scan flops"
