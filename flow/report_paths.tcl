source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PNR_STAGE).odb $::env(PNR_STAGE).sdc
estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)
set path_count 5000

# unit of a pin
proc path_unit { pin } {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    return port
  }
  set inst [lindex [split $name /] 0]
  set dot [string last . $inst]
  if { $dot < 0 } {
    return top
  }
  return [string range $inst 0 [expr { $dot - 1 }]]
}

# worst and total slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach clock [all_clocks] {
  set clock [get_name $clock]
  foreach delay {max min} {
    set worst [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
    if { [llength $worst] > 0 } {
      puts [format "worst %s slack of %s: %.1f ps" [expr { $delay == "max" ? "setup" : "hold" }] $clock \
        [get_property [lindex $worst 0] slack]]
    }
  }
}

# worst paths by endpoint
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set table [open $report_dir/$::env(PNR_STAGE)_paths.tsv w]
puts $table "slack_ps\tgroup\tstart\tend\tstart_unit\tend_unit\tcells\tbuffers\tarrival_ps"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set cells 0
  set buffers 0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr { [string last / $inst] - 1 }]]
    if { $inst == $previous } {
      continue
    }
    set previous $inst
    set master [get_property [get_cells $inst] ref_name]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      incr buffers
    } elseif { ![regexp {^(SDF|DFF|DLL|DHL|fake)} $master] } {
      incr cells
    }
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts $table [join [list [format %.1f [get_property $path slack]] \
    [get_name [get_property $path endpoint_clock]] [get_full_name $start] [get_full_name $end] \
    [path_unit $start] [path_unit $end] $cells $buffers [format %.1f $arrival]] "\t"]
}
close $table
puts "worst paths: $report_dir/$::env(PNR_STAGE)_paths.tsv"

# bit indexes are folded so that one wide bus does not hide the other families.
set families {}
foreach path $paths {
  set from [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path startpoint]] {[*]}]
  set to [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]}]
  set key [list $from $to]
  if { ![dict exists $families $key] } {
    dict set families $key $path
  }
}
puts "worst path of each register family, setup:"
set shown 0
dict for {key path} $families {
  if { [get_property $path slack] >= 0 || $shown == 40 } {
    break
  }
  set depth 0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_property $pin full_name]
    set inst [string range $inst 0 [expr { [string last / $inst] - 1 }]]
    if { $inst != $previous } {
      incr depth
      set previous $inst
    }
  }
  puts [format "  %8.1f ps  %3d cells  %s -> %s" [get_property $path slack] [expr { $depth - 2 }] {*}$key]
  incr shown
}

# worst path of each clock
foreach clock {core_clk rx_clk} {
  report_checks -path_delay max -group_path_count 1 -path_group $clock -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}
report_checks -path_delay min -group_path_count 3 -digits 1

# flavour shares
set counts [dict create L 0 R 0 SL 0]
set all 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor] } {
    dict incr counts $flavor
    incr all
  }
}
dict for {flavor count} $counts {
  puts "cells of flavor $flavor: $count ([format %.1f [expr { 100.0 * $count / $all }]]%)"
}
