source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_place.odb eco_place.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] fill_place.tcl]
read_free_space

# HOLD ON THE NEW PATHS
# Only the new cells and the nets they touch may change. The new paths are timed on
# estimated wires, and repaired to the margin that the make include sets.
set added {}
foreach line [split [read [open $::env(ECO_EDITS)]] \n] {
  if {[regexp {^\s+added (\S+)$} $line -> name]} {
    lappend added $name
  }
}
set touched [split [string trim [read [open $::env(ECO_NETS)]]] \n]
set free_insts [dict create]
foreach name $added {
  dict set free_insts $name 1
}
set free_nets [dict create]
foreach name $touched {
  dict set free_nets $name 1
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {![dict exists $free_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_worst_slack -min

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# PLACE THE HOLD BUFFERS
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setPlacementStatus NONE
    lappend buffers $inst
  }
}
set fill_removed [place_new $buffers]
check_placement -verbose

set out [open $::env(ECO_NETS_OUT) w]
set nets $touched
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
}
puts $out [join [lsort -unique $nets] \n]
close $out

set out [open $::env(ECO_REPORT) w]
puts $out "hold buffers [llength $buffers]"
foreach inst $buffers {
  puts $out "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $out "fill cells removed [llength $fill_removed]"
foreach name [lsort $fill_removed] {
  puts $out "  fill $name"
}
close $out
puts "eco hold: [llength $buffers] buffers, [llength $fill_removed] fill cells taken out"
write_db $::env(RESULTS_DIR)/eco_hold.odb
