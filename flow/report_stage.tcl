# Usage: RUN_SCRIPT for the flow, with STAGE_DB and STAGE_SDC naming the stage's files in the
# results and STAGE_REPORT the report to write. Parasitics come from extraction once the clock
# net has wires, else from the global routes, else from the placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"} {
  set parasitics "extracted"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].spef
  read_spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].spef
} elseif {[grt::have_routes]} {
  set parasitics "global routes"
  estimate_parasitics -global_routing
} else {
  set parasitics "placement"
  estimate_parasitics -placement
}

proc ps {value} {
  format %.1f $value
}

set out [open $::env(STAGE_REPORT) w]
puts $out "$::env(STAGE_DB), parasitics from $parasitics, propagated clocks"
puts $out [format "setup WNS %7s ps TNS %9s ps, hold WNS %7s ps TNS %9s ps" \
  [ps [worst_slack -max]] [ps [total_negative_slack -max]] \
  [ps [worst_slack -min]] [ps [total_negative_slack -min]]]

# CELLS
set cells 0
set slvt 0
set area 0.0
set kinds {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match clkbuf* [$inst getName]] || [string match clkbuf_macro* [$inst getName]]} {
    dict incr kinds "clock buffers"
  } elseif {[string match hold* [$inst getName]]} {
    dict incr kinds "hold buffers"
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out [format "cells %d, cell area %.1f um2, SLVT %.1f%% of cells, %s" $cells $area \
  [expr {100.0 * $slvt / $cells}] [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]]
puts $out [format "core %.1f um2" $core_area]

puts $out "\nworst setup and hold paths:"
close $out
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(STAGE_REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(STAGE_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_REPORT)
puts [format "stage: %s setup WNS %s ps TNS %s ps, hold WNS %s ps, cells %d, area %.1f um2, SLVT %.1f%%" \
  $::env(STAGE_DB) [ps [worst_slack -max]] [ps [total_negative_slack -max]] \
  [ps [worst_slack -min]] $cells $area [expr {100.0 * $slvt / $cells}]]
