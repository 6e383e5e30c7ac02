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

# bumps: one 50 um array over the block, VDD and VSS alternating in both directions, so that the
# four nearest neighbours of a bump carry the other rail. The array is centred on the die, six
# columns by three rows here, and its south-west site carries VDD.
set bump_pitch 50.0
set columns [expr { int(floor(($die_width - 16.0) / $bump_pitch)) + 1 }]
set rows [expr { int(floor(($die_height - 16.0) / $bump_pitch)) + 1 }]
set site_x [expr { ($die_width - ($columns - 1) * $bump_pitch) / 2 }]
set site_y [expr { ($die_height - ($rows - 1) * $bump_pitch) / 2 }]

# M8 and M9 carry no signals, so each holds straps of both rails, 2 um wide (the widest allowed)
# and 50/8 um apart a rail, which leaves 1.125 um between the rails (wide straps need 1 um; 50/9
# left 0.78 and failed). VDD straps stand a quarter of their pitch past each site and VSS straps a
# quarter before it, so that every 16 um pad covers two whole straps of each rail in each layer
# and joins those of its own. Straps centred on the sites put every second rail's pads on the
# other rail's crossings.
set mesh_pitch [expr { $bump_pitch / 8 }]
set mesh_width 2.0
set mesh_start {}
foreach {axis site origin} [list x $site_x $core_x y $site_y $core_y] {
  set lowest [expr { $origin + $mesh_width / 2 }]
  set vdd [expr { $site + $mesh_pitch / 4 }]
  set vss [expr { $site - $mesh_pitch / 4 }]
  set first_vdd [expr { $vdd - floor(($vdd - $lowest) / $mesh_pitch) * $mesh_pitch }]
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
# Each register file draws about 8 mW and each RAM about 6 mW through their M4 pins, most of the
# block's power on a few hundred square microns. Over them M5 straps stand every 1.35 um and M6
# and M7 straps every 2.7 um, and M7 meets M8 there: with the core grid's 2.7, 5.4 and 10.8 um
# alone the drop at the register file in the north-west corner was about 2.6% on VSS.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

utl::info FLW 921 "bumps: $columns x $rows sites $bump_pitch um apart from ([format %.2f $site_x], [format %.2f $site_y]) um,\
 VDD at the first site, the rails alternating"
