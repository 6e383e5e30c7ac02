# One corner a session, so that no figure of the other corner enters the view. With both loaded,
# the fast view took the slow corner's minimum period.
set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name karaj_cce_$corner -cell_name karaj_cce $::env(VIEWS_OUT)
