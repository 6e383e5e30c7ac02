set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set units_only [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner
# LVT comes first because the first library sets the units (ps, fF); the macros' views,
# in ns and pF, come last.
foreach flavour {LVT RVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
        read_liberty $library
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# the platform's bars, the scan flops that layout swaps in, and every sequential cell
# without a scan twin (DFFHQx4 and DFFLQx4 have Q, the reset flop and the latches have none)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# The two-way selects take the flop's QN directly as OAI22, with the select inverted once for the
# word, in place of AO32x1 behind an inverter at every flop. The kit has OAI22 below x1 only in the
# fractional sizes, so these two are freed and the rest of the platform's bar stays.
unset_dont_use {OAI22xp33_ASAP7* OAI22xp5_ASAP7*}

# registers
# every register keeps its name and the polarity of the RTL, so that the equivalence checker
# and the final netlist pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units
# A flat build met the clock 220 ps better than one that keeps the units, whose repeated class
# windows are built once for all four places. The hierarchy is kept only in a second run that
# counts the cells of each unit.
if {$units_only} {
    set_keep_hierarchy -all -across
}

read_rtl -top $top $::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_CONSTRAINTS)

# a late derate 5% over the constraints' leaves room for what placement loses
set_timing_derate -late 1.10

# units and clock gates
# the RTL's integrated clock gates stay as instantiated, also one whose enable is constant
set units [dict create {} $top]
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical]} {
        dict set units [get_full_name $cell] [regsub {__[0-9a-f]+$} $master {}]
    } elseif {[string match ICG* $master]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

if {!$units_only} {
    synthesize -effort high -stages $out/stages -removed $out/removed.tsv

    # netlist
    write_netlist -flat $out/$top.v
    write_register_record -flat $out/registers.tsv

    # reports
    report_results > $out/results.txt
    report_estimate > $out/estimate.txt
    report_cell_usage > $out/cell_usage.txt
    report_self_check > $out/self_check.txt
    report_checks -path_count 20 > $out/paths.txt

    # threshold flavours
    set counts [dict create L 0 R 0 SL 0]
    foreach cell [get_cells *] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set total 0
    dict for {flavour count} $counts {
        incr total $count
    }
    set report [open $out/flavours.txt w]
    dict for {flavour count} $counts {
        puts $report [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $report
} else {
    synthesize -effort high

    # cells by unit
    # each instance counts the cells of the units below it too
    set counts {}
    set areas {}
    foreach cell [get_cells *] {
        set owner [join [lrange [split [get_full_name $cell] /] 0 end-1] /]
        set area [get_property $cell area]
        while 1 {
            dict incr counts $owner
            dict set areas $owner [expr {[dict exists $areas $owner] ? [dict get $areas $owner] + $area : $area}]
            if {$owner eq {}} break
            set owner [join [lrange [split $owner /] 0 end-1] /]
        }
    }
    set report [open $out/cells_by_unit.txt w]
    puts $report [format "%-40s %-24s %8s %10s" instance module cells area_um2]
    foreach instance [lsort [dict keys $counts]] {
        set name [expr {$instance eq {} ? "(top)" : $instance}]
        puts $report [format "%-40s %-24s %8d %10.1f" $name [dict get $units $instance] [dict get $counts $instance] [dict get $areas $instance]]
    }
    close $report
}
