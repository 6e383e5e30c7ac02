set block [ord::get_db_block]
set core [$block getCoreArea]

# The macros' pins need about 50 ps of hold at every corner, which hold repair meets with a few
# buffers on each input. A soft blockage beside each pin edge, outside the halo, keeps global
# placement off a strip that the legalizer can still fill with those buffers.
set room [ord::microns_to_dbu 3.24]
set strips 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu 2.16]
  set halo_box [$inst getHalo]
  if { $halo_box != "NULL" } {
    set halo [$halo_box xMin]
  }

  # pin edge, from the middle of the signal pins
  set pin_sum 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 } {
      continue
    }
    set pin_box [$iterm getBBox]
    incr pin_sum [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    incr pin_count
  }
  set pin_x [expr { $pin_sum / $pin_count }]
  if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
    set x1 [expr { [$box xMin] - $halo }]
    set x0 [expr { max([$core xMin], $x1 - $room) }]
  } else {
    set x0 [expr { [$box xMax] + $halo }]
    set x1 [expr { min([$core xMax], $x0 + $room) }]
  }
  if { $x1 <= $x0 } {
    continue
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  incr strips
}
utl::info FLW 961 "room for hold buffers beside $strips macro pin edges"
