set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps: 50 um a rail, VSS half a pitch on from VDD in x and y. The first VDD bump stands at
# (10, 17.5) um, which puts 18 VDD and 10 VSS bumps over the die and leaves the two VSS rows
# equally far from the north and south edges.
set bump_pitch 50.0
set vdd_x 10.0
set vdd_y 17.5

# M8 and M9 carry no signals, so each holds straps of both rails, 2 um wide (the widest allowed)
# and 50/7 um apart a rail, which leaves the 1 um that wide straps need between the rails and puts
# every seventh strap of a rail under that rail's bumps. A mesh of straps under the bumps alone
# dropped 9.8% on VSS at sign-off, and straps every 10 um 3.3%.
set mesh_pitch [expr { $bump_pitch / 7 }]
set mesh_width 2.0
set mesh_start {}
foreach {axis vdd origin} [list x $vdd_x $core_x y $vdd_y $core_y] {
  set lowest [expr { $origin + $mesh_width / 2 }]
  set first_vdd [expr { $vdd - floor(($vdd - $lowest) / $mesh_pitch) * $mesh_pitch }]
  set vss [expr { $vdd + $mesh_pitch / 2 }]
  set first_vss [expr { $vss - floor(($vss - $lowest) / $mesh_pitch) * $mesh_pitch }]
  if { $first_vss < $first_vdd } {
    dict set mesh_start $axis [list GROUND [expr { $first_vss - $origin }]]
  } else {
    dict set mesh_start $axis [list POWER [expr { $first_vdd - $origin }]]
  }
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr { 5.4 - 0.544 }] -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] \
  -pitch $mesh_pitch -starts_with [lindex [dict get $mesh_start y] 0] -offset [lindex [dict get $mesh_start y] 1]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] \
  -pitch $mesh_pitch -starts_with [lindex [dict get $mesh_start x] 0] -offset [lindex [dict get $mesh_start x] 1]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: supply pins are M4 stripes, crossed by M5 straps that the core M6 picks up
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

utl::info FLW 921 "bumps: VDD at x [format %.2f $vdd_x] + k $bump_pitch, y [format %.2f $vdd_y] + k $bump_pitch;\
 VSS a half pitch on in x and y"
