# The routed branches and new nets join the real nets of the pruned database.
source [file join [file dirname [info script]] shapes.tcl]
read_db $::env(ECO_IN)
set block [ord::get_db_block]

foreach line [split [string trim [read [open $::env(ECO_ROUTES)]]] \n] {
  lappend added([lindex $line 0]) [lrange $line 1 end]
}
foreach name [lsort [array names added]] {
  set net [$block findNet $name]
  set shapes [concat [net_shapes $net] $added($name)]
  set_net_shapes $net $shapes
  if {[lsort [net_shapes $net]] ne [lsort $shapes]} {
    error "eco merge: $name does not keep its shapes when rebuilt"
  }
  puts "eco merge: $name gets [llength $added($name)] shapes"
}
write_db $::env(ECO_OUT)
