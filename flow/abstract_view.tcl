# Usage: ABSTRACT_DB names the routed database and ABSTRACT_LEF the LEF to write.
read_db $::env(ABSTRACT_DB)
set written $::env(ABSTRACT_LEF).full
write_abstract_lef $written

# The abstract also blocks the cells' threshold-voltage implants, which mean nothing to the
# top's router, so only the metal and via layers keep their obstructions.
set kept {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend kept [$layer getName]
  }
}

set in [open $written]
set out [open $::env(ABSTRACT_LEF) w]
set obstruction 0
set keep 1
while {[gets $in line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set obstruction 1
  } elseif {$obstruction && [lindex $words 0] eq "END"} {
    set obstruction 0
    set keep 1
  } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
    set keep [expr {[lindex $words 1] in $kept}]
  }
  if {$keep} {
    puts $out $line
  }
}
close $in
close $out
file delete $written
