# Usage: RUN_SCRIPT for the flow, from 4_cts.odb to 5_1_grt.odb, 5_1_grt.sdc and 5_1_grt.def.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_incremental.rpt
}

# LAYERS
# Signals on M2 to M7 and the tree on M4 to M7; M8 and M9 carry nothing of the block's.
source $::env(FASTROUTE_TCL)

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
repair_design
reroute_moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
reroute_moved

# ANTENNAS
# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs to show that.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
write_def $::env(RESULTS_DIR)/5_1_grt.def
