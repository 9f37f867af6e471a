# Usage: RUN_SCRIPT for the flow, with ENDPOINT_DB, ENDPOINT_SDC and ENDPOINT_REPORT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENDPOINT_DB) $::env(ENDPOINT_SDC)
estimate_parasitics -placement

# Every setup endpoint under the slack bound, with its start point and the data arrival.
set bound [expr {[info exists ::env(ENDPOINT_SLACK_MAX)] ? $::env(ENDPOINT_SLACK_MAX) : 0.0}]
set out [open $::env(ENDPOINT_REPORT) w]
puts $out "slack_ps\tarrival_ps\tstart\tend"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
    -slack_max $bound] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.1f\t%.1f\t%s\t%s" [expr {[$path slack] * 1e12}] [get_property $path arrival] $start $end]
  incr count
}
close $out
puts "endpoints: $count under $bound ps"
