source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_hold.odb eco_hold.sdc
set_propagated_clock [all_clocks]

# The patched constraints, read once the tree stands, as the tree step reads the frozen ones.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# NETS TO ROUTE AGAIN
# Every net whose pins changed loses its wires. Its pins are connected again inside the
# incremental window, so that the global router plans it afresh.
set names [split [string trim [read [open $::env(ECO_NETS)]]] \n]
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco route: $rerouted nets routed again"

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
# Only the gaps that the new cells left are filled; every other fill cell stays.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_route.spef
read_spef $::env(RESULTS_DIR)/eco_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/eco_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_route.sdc
