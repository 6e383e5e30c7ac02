set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]

# macro legality
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    utl::error FLW 941 "$name is not fixed"
  }
  if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 } {
    utl::error FLW 942 "$name stands in [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 943 "$name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0 } {
    utl::error FLW 944 "$name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 945 "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
utl::info FLW 946 "[llength $macros] macros are legal"
