set ::scan_block [ord::get_db_block]
set ::scan_core_chains {4 4 4 2}
set ::scan_rx_chains 2
set ::scan_rx_group 3
set ::scan_pin_layer M4
set ::scan_lockup_cell DLLx1_ASAP7_75t_R

# clock ports behind a net
proc scan_clock_sources { net } {
  set key [$net getId]
  if { [info exists ::scan_sources($key)] } {
    return $::scan_sources($key)
  }
  set ::scan_sources($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend sources [$bterm getName]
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
      set source_net [$input getNet]
      if { $source_net != "NULL" } {
        lappend sources {*}[scan_clock_sources $source_net]
      }
    }
  }
  set ::scan_sources($key) [lsort -unique $sources]
  return $::scan_sources($key)
}

# hilbert index of a grid point
proc scan_hilbert { x y } {
  set side [expr { 1 << 10 }]
  set index 0
  for { set step [expr { $side >> 1 }] } { $step > 0 } { set step [expr { $step >> 1 }] } {
    set rx [expr { ($x & $step) > 0 }]
    set ry [expr { ($y & $step) > 0 }]
    set index [expr { $index + $step * $step * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $side - 1 - $x }]
        set y [expr { $side - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::scan_block $name]
    $iterm connect $net
  }
  return $net
}

# drop a tie or buffer that drives nothing
proc scan_remove_dead { net } {
  if { [$net getBTermCount] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead $input
  }
}

# scan port beside its flop
proc scan_move_pin { port inst } {
  set die [$::scan_block getDieArea]
  set track [ord::microns_to_dbu 0.048]
  set offset [ord::microns_to_dbu 0.012]
  lassign [$inst getLocation] x y
  if { $x - [$die xMin] < [$die xMax] - $x } {
    set edge [$die xMin]
  } else {
    set edge [$die xMax]
  }
  set taken {}
  foreach bterm [$::scan_block getBTerms] {
    if { [$bterm getName] == $port } {
      continue
    }
    set box [$bterm getBBox]
    if { [$box xMin] == $edge || [$box xMax] == $edge } {
      lappend taken [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  set start [expr { ($y - $offset) / $track }]
  for { set step 0 } { $step < 2000 } { incr step } {
    set index [expr { $start + (($step % 2) ? ($step + 1) / 2 : -$step / 2) }]
    set candidate [expr { $offset + $index * $track }]
    if { $candidate < [$die yMin] + 4 * $track || $candidate > [$die yMax] - 4 * $track } {
      continue
    }
    set free 1
    foreach other $taken {
      if { abs($other - $candidate) < 2 * $track } {
        set free 0
        break
      }
    }
    if { $free } {
      place_pin -pin_name $port -layer $::scan_pin_layer \
        -location [list [ord::dbu_to_microns $edge] [ord::dbu_to_microns $candidate]] \
        -pin_size {0.240 0.024} -force_to_die_boundary
      return
    }
  }
  utl::error FLW 911 "no free place for $port"
}

# group and domain of every scan flop
set flops {}
foreach inst [$::scan_block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  set sources [scan_clock_sources [[$inst findITerm CLK] getNet]]
  set groups [lsearch -all -inline -regexp $sources {^scan_clk[0-9]$}]
  set domains [lsearch -all -inline -regexp $sources {^(core_clk|rx_clk)$}]
  if { [llength $groups] != 1 || [llength $domains] != 1 } {
    utl::error FLW 912 "[$inst getName] is clocked from {$sources}"
  }
  lappend flops [list $inst [string index [lindex $groups 0] end] [lindex $domains 0]]
}

# hilbert order over the core
set core [$::scan_block getCoreArea]
set span [expr { max([$core dx], [$core dy]) / 1023.0 }]
set ordered {}
foreach flop $flops {
  lassign [[lindex $flop 0] getLocation] x y
  set gx [expr { int(($x - [$core xMin]) / $span) }]
  set gy [expr { int(($y - [$core yMin]) / $span) }]
  lappend ordered [linsert $flop end [scan_hilbert $gx $gy]]
}
set ordered [lsort -integer -index 3 $ordered]

# chain lengths
set core_flops [lsearch -all -inline -index 2 $ordered core_clk]
set core_count [::tcl::mathop::+ {*}$::scan_core_chains]
set total [llength $core_flops]
set lengths {}
for { set chain 0 } { $chain < $core_count } { incr chain } {
  lappend lengths [expr { ($chain + 1) * $total / $core_count - $chain * $total / $core_count }]
}

# each group keeps its own flops for its own chains, and a surplus fills the nearest group
# that is short of flops. Groups 0 and 3 give first, since they must never share a chain.
set own {}
set room {}
set first 0
for { set group 0 } { $group < 4 } { incr group } {
  set count [lindex $::scan_core_chains $group]
  lappend own [lsearch -all -inline -index 1 $core_flops $group]
  set capacity [::tcl::mathop::+ 0 {*}[lrange $lengths $first [expr { $first + $count - 1 }]]]
  lappend room [expr { $capacity - [llength [lindex $own end]] }]
  incr first $count
}
set received [lrepeat 4 {}]
utl::info FLW 917 "scan groups 0 to 3: [join [lmap flops $own { llength $flops }] {, }] core flops, room [join $room {, }]"
# one pass: each group with a surplus gives to the nearest groups with room
proc scan_give { } {
  upvar own own room room received received
  foreach giver {0 3 1 2} {
    set takers {}
    foreach taker {0 1 2 3} {
      if { $taker != $giver && [lsort [list $giver $taker]] != {0 3} } {
        lappend takers [list $taker [expr { abs($taker - $giver) }]]
      }
    }
    foreach taker [lsort -integer -index 1 $takers] {
      set taker [lindex $taker 0]
      set surplus [expr { -[lindex $room $giver] }]
      set moved [expr { min($surplus, [lindex $room $taker]) }]
      if { $moved <= 0 } {
        continue
      }
      lset received $taker [linsert [lindex $received $taker] end \
        [list $giver [lrange [lindex $own $giver] end-[expr { $moved - 1 }] end]]]
      lset own $giver [lrange [lindex $own $giver] 0 end-$moved]
      lset room $giver [expr { [lindex $room $giver] + $moved }]
      lset room $taker [expr { [lindex $room $taker] - $moved }]
    }
  }
}
scan_give
# Groups 0 and 3 never share a chain, so a surplus of one that only the other can take goes
# through the middle group next to it, which then gives as many of its own flops onward.
foreach {giver middle other} {0 1 3 3 2 0} {
  set moved [expr { min(-[lindex $room $giver], [lindex $room $other]) }]
  if { $moved > 0 } {
    lset received $middle [linsert [lindex $received $middle] end \
      [list $giver [lrange [lindex $own $giver] end-[expr { $moved - 1 }] end]]]
    lset own $giver [lrange [lindex $own $giver] 0 end-$moved]
    lset room $giver [expr { [lindex $room $giver] + $moved }]
    lset room $middle [expr { [lindex $room $middle] - $moved }]
  }
}
scan_give
foreach group {0 1 2 3} {
  if { [lindex $room $group] != 0 } {
    utl::error FLW 916 "group $group cannot be balanced over its chains (room [join $room {, }])"
  }
}

# each group's own flops come first in its chains. Where flops of groups 0 and 3 both arrive,
# one of the group's own flops goes between them.
set chains {}
set first 0
for { set group 0 } { $group < 4 } { incr group } {
  set members [lindex $own $group]
  set own_count [llength $members]
  set last_giver $group
  foreach block [lindex $received $group] {
    lassign $block giver moved
    if { [lsort [list $last_giver $giver]] == {0 3} } {
      set spacer [lindex $members [expr { $own_count - 1 }]]
      set members [lreplace $members [expr { $own_count - 1 }] [expr { $own_count - 1 }]]
      incr own_count -1
      lappend members $spacer
    }
    lappend members {*}$moved
    set last_giver $giver
  }
  set next 0
  for { set i 0 } { $i < [lindex $::scan_core_chains $group] } { incr i } {
    set length [lindex $lengths [expr { $first + $i }]]
    lappend chains [lrange $members $next [expr { $next + $length - 1 }]]
    incr next $length
  }
  incr first [lindex $::scan_core_chains $group]
}

# rx chains, one a band, west to east
set rx [lsearch -all -inline -index 2 $ordered rx_clk]
set by_height {}
foreach flop $rx {
  lassign [[lindex $flop 0] getLocation] x y
  lappend by_height [linsert $flop end $x $y]
}
set by_height [lsort -integer -decreasing -index 5 $by_height]
set rx_total [llength $by_height]
for { set chain 0 } { $chain < $::scan_rx_chains } { incr chain } {
  set half [lrange $by_height [expr { $chain * $rx_total / $::scan_rx_chains }] \
    [expr { ($chain + 1) * $rx_total / $::scan_rx_chains - 1 }]]
  lappend chains [lsort -integer -index 4 $half]
}

# home group of each chain
set homes {}
set group 0
foreach count $::scan_core_chains {
  lappend homes {*}[lrepeat $count $group]
  incr group
}
lappend homes {*}[lrepeat $::scan_rx_chains $::scan_rx_group]

# stitch with lockup latches on the launching clock
set lockup_master [[ord::get_db] findMaster $::scan_lockup_cell]
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tgroup\tdomain\tposition\tinstance\tkind"
set latches 0
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set members [lindex $chains $chain]
  set home [lindex $homes $chain]
  if { [lindex $members 0 1] != $home } {
    utl::warn FLW 913 "chain $chain starts in group [lindex $members 0 1], not in its group $home"
  }
  set net [[$::scan_block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  set position 0
  foreach flop $members {
    lassign $flop inst group domain
    if { $previous != {} && [lindex $previous 1] != $group } {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $::scan_block $lockup_master "scan_lockup_${chain}_$position"]
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $::scan_block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $net
      puts $report "$chain\t[lindex $previous 1]\t$domain\t$position\t[$latch getName]\tlockup"
      incr position
      incr latches
    }
    [$inst findITerm SI] connect $net
    puts $report "$chain\t$group\t$domain\t$position\t[$inst getName]\tflop"
    incr position
    set net [scan_net_of [$inst findITerm QN] "scan_q_${chain}_$position"]
    set previous $flop
  }
  set port [$::scan_block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if { $old != "NULL" } {
    scan_remove_dead $old
  }
  scan_move_pin "scan_in\[$chain\]" [lindex $members 0 0]
  scan_move_pin "scan_out\[$chain\]" [lindex $members end 0]
  utl::info FLW 914 "scan chain $chain: group $home, [llength $members] flops, clock [lindex $members 0 2]"
}
close $report
utl::info FLW 915 "scan stitch: [llength $chains] chains, $latches lockup latches"

# port buffers
# The flow buffers data ports before the chains exist and never buffers clock inputs, so each
# scan output would meet its last flop, and each clock the clock mux gates, straight at the pin.
# core_clk reaches only the clock muxes, and the tree puts no buffer ahead of them (route_11).
set port_buffers 0
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports "scan_out\[$chain\]"] \
    -buffer_name scan_out_buffer_$chain
  incr port_buffers
}
foreach clock {core_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $clock] -buffer_name ${clock}_buffer
  incr port_buffers
}
utl::info FLW 916 "scan ports: $port_buffers buffers"
global_connect
