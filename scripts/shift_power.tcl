foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_ACTIVITY)

# macros draw the specification's fixed figures, so their own Liberty power is taken out
set macros [get_cells -filter {ref_name =~ fake*}]
report_power
report_power -instances $macros
puts "MACROS [llength $macros]"
foreach macro $macros {
  puts "MACRO [get_full_name $macro] [get_property $macro ref_name]"
}
