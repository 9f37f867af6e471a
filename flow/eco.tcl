# Usage: RUN_SCRIPT for the flow, from 5_route.odb to 5_5_eco.odb, .sdc and .def.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# The repair times the routed nets by their extracted parasitics and estimates the new ones.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_5_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# BEFORE
set before_pins {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
set before_place {}
foreach inst [$block getInsts] {
  dict set before_place [$inst getName] [$inst getLocation]
}

# REPAIR
remove_fillers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# WIRES OF CHANGED NETS
# A net keeps its wire only if its pins and the cells on them stayed where they were.
set changed 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before_place [$inst getName]] || [dict get $before_place [$inst getName]] ne [$inst getLocation]} {
      set moved 1
    }
  }
  if {$moved} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: $changed nets to route again"

# ROUTE
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco.spef
read_spef $::env(RESULTS_DIR)/5_5_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/5_5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
write_def $::env(RESULTS_DIR)/5_5_eco.def
