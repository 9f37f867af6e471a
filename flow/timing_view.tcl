# Usage: TIMING_LIBS lists the corner's Liberty files, TIMING_DB, TIMING_SPEF and TIMING_SDC name
# the routed design, its parasitics and constraints, and TIMING_VIEW and TIMING_LIBRARY name the
# Liberty file to write and its library.
foreach file $::env(TIMING_LIBS) {
  read_liberty $file
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)

# The port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(TIMING_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(TIMING_VIEW)
