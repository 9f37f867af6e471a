read_db $::env(ECO_IN)
source [file join [file dirname [info script]] fill_place.tcl]
read_free_space

set pending {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend pending $inst
  }
}
set fill_removed [place_new $pending]
check_placement -verbose

set out [open $::env(ECO_REPORT) w]
puts $out "cells placed [llength $pending]"
puts $out "fill cells removed [llength $fill_removed]"
foreach name [lsort $fill_removed] {
  puts $out "  fill $name"
}
close $out
puts "eco place: [llength $pending] cells placed, [llength $fill_removed] fill cells taken out"
write_db $::env(ECO_OUT)
