# Usage: TIMING_LIBS lists the corner's Liberty files, TIMING_DB, TIMING_SPEF and TIMING_SDC name
# the routed design, the signed-off parasitics of the corner and the constraints, and TIMING_VIEW
# and TIMING_LIBRARY name the Liberty file to write and its library. One corner a session.
foreach file $::env(TIMING_LIBS) {
  read_liberty $file
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)

# The port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_min_period

set written $::env(TIMING_VIEW).written
write_timing_model -library_name $::env(TIMING_LIBRARY) -cell_name [[ord::get_db_block] getName] $written

# The model states no minimum period, so each clock pin gets one: the shortest period at which the
# paths between the clock's own registers still meet setup, as this session times them (clock-to-Q,
# data path and setup time, derates, reconvergence credit and the setup uncertainty of the
# constraints). Port paths are left out, since the model's port arcs hold them.
set periods {}
foreach clock [all_clocks] {
  set period [sta::find_clk_min_period $clock 0]
  if {$period <= 0} {
    error "no minimum period found for [get_name $clock]"
  }
  dict set periods [get_name $clock] [format %.3f [expr {$period * 1e12}]]
  puts "VIEW minimum period [get_name $clock] [dict get $periods [get_name $clock]] ps"
}

set in [open $written]
set out [open $::env(TIMING_VIEW) w]
set current ""
set added 0
while {[gets $in line] >= 0} {
  puts $out $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set current $name
  }
  if {[regexp {^\s*clock : true;} $line] && [dict exists $periods $current]} {
    set value [dict get $periods $current]
    puts $out "      timing() {"
    puts $out "        related_pin : \"$current\";"
    puts $out "        timing_type : minimum_period;"
    puts $out "        rise_constraint(scalar) {"
    puts $out "          values(\"$value\");"
    puts $out "        }"
    puts $out "        fall_constraint(scalar) {"
    puts $out "          values(\"$value\");"
    puts $out "        }"
    puts $out "      }"
    incr added
  }
}
close $in
close $out
file delete $written
if {$added != [dict size $periods]} {
  error "minimum period written on $added clock pins, expected [dict size $periods]"
}
