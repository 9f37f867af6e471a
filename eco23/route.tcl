# Routes the fix's branches and new nets, with every other wire held, on the lowest layers.
# A scratch session from the pruned DEF: each held net becomes special, its wires special
# wires, so that the router neither routes nor moves it. A branch is a net of its own between
# the gained pin and the pin it joins; its wires go to the real net afterwards.
source [file join [file dirname [info script]] shapes.tcl]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# BRANCHES AND NEW NETS
# Branches that join the same pin of a net share one net here.
set count 0
foreach branch [split [string trim [read [open $::env(ECO_BRANCHES)]]] \n] {
  lassign $branch name from_inst from_pin to_inst to_pin
  set key [list $name $to_inst $to_pin]
  if {![info exists branch_net($key)]} {
    set branch_net($key) [odb::dbNet_create $block "eco_branch_$count"]
    set owner(eco_branch_$count) $name
    set to [[$block findInst $to_inst] findITerm $to_pin]
    $to disconnect
    $to connect $branch_net($key)
    incr count
  }
  set from [[$block findInst $from_inst] findITerm $from_pin]
  $from disconnect
  $from connect $branch_net($key)
}
foreach name [split [string trim [read [open $::env(ECO_FRESH)]]] \n] {
  if {$name ne ""} {
    set owner($name) $name
  }
}

# HELD NETS
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists owner([$net getName])]} {
    continue
  }
  set shapes [net_shapes $net]
  if {[llength $shapes]} {
    set special [odb::dbSWire_create $net ROUTED]
    set tech [[ord::get_db] getTech]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $special [$tech findVia [lindex $shape 1]] [lindex $shape 2] [lindex $shape 3] NONE
      } else {
        odb::dbSBox_create $special [$tech findLayer [lindex $shape 1]] {*}[lrange $shape 2 5] NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [array size owner] to route"

# PLACES TO KEEP CLEAR
# Each new violation of an earlier round, a track wider on every side.
set clear 0
set track [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
foreach line [split [string trim [read [open $::env(ECO_AVOID)]]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line layer x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [expr {round($x0 * $dbu) - $track}] [expr {round($y0 * $dbu) - $track}] \
    [expr {round($x1 * $dbu) + $track}] [expr {round($y1 * $dbu) + $track}]
  incr clear
}
puts "eco route: $clear places kept clear"

# ROUTE
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(ECO_DRC) -verbose 1

# WIRES FOR THE REAL NETS
set out [open $::env(ECO_ROUTES) w]
foreach name [lsort [array names owner]] {
  set shapes [net_shapes [$block findNet $name]]
  if {![llength $shapes]} {
    error "eco route: $name is not routed"
  }
  foreach shape $shapes {
    puts $out [list $owner($name) {*}$shape]
  }
}
close $out
puts "eco route: [array size owner] nets routed on $bottom to $top"
