# Usage: RUN_SCRIPT for the flow, with PLACE_REPORT naming the report to write.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PLACE_REPORT) w]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# TIMING
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts $out "setup: WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps (all corners, placement parasitics, ideal clocks)"
puts $out "hold:  WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"

# Worst setup endpoint of each unit, the unit being the first part of the register's name,
# and the endpoints whose data arrive later than 685 ps after the clock edge: about 600 ps of
# logic behind a scan flop's clock-to-output.
set worst {}
set deep {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack -slack_max 150] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set arrival [get_property $path arrival]
  if {![regsub {[./].*$} $end {} unit]} {
    set unit top
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list [$path slack] $start $end $arrival]
  }
  if {$arrival > 685 && [get_property [get_property $path endpoint] is_port] == 0} {
    dict incr deep $unit
  }
}
puts $out "\nworst setup slack by endpoint unit (paths under 150 ps of slack):"
dict for {unit entry} $worst {
  lassign $entry slack start end arrival
  set count [expr {[dict exists $deep $unit] ? [dict get $deep $unit] : 0}]
  puts $out [format "  %-12s %8s ps  arrival %6.1f ps  %4d ends after 685 ps  %s -> %s" $unit [ps $slack] $arrival $count $start $end]
}

# CELLS
set cells 0
set slvt 0
set area 0.0
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out [format "\ncells %d (flops %d, clock gates %d), cell area %.1f um2, SLVT %.1f%% of cells" \
  $cells $flops $gates $area [expr {100.0 * $slvt / $cells}]]
puts $out [format "core %.1f um2" $core_area]

puts $out "\nworst setup path:"
close $out
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(PLACE_REPORT)
report_checks -path_delay min -digits 1 >> $::env(PLACE_REPORT)
puts [format "place: setup WNS %s ps TNS %s ps, hold WNS %s ps, cells %d, SLVT %.1f%%" \
  [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] $cells [expr {100.0 * $slvt / $cells}]]
