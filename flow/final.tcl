# Usage: RUN_SCRIPT for the flow, from 5_route.odb to 6_final.odb, .def, .v, .sdc and .spef,
# with FINAL_REPORT naming the timing report to write.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Cells added by the tree and the repairs get their supplies.
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

set out [open $::env(FINAL_REPORT) w]
puts $out "6_final.odb, extracted parasitics, propagated clocks"
puts $out [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $out
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(FINAL_REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(FINAL_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FINAL_REPORT)
report_clock_skew >> $::env(FINAL_REPORT)
