# SCAN CHAINS
# Eight chains stitched by place: scan_in[0..6] take the clk_core flops in seven strips of
# equal count from west to east, snaking north to south in bands of ten rows, and scan_in[7]
# takes the clk_fab flops. No chain mixes clocks, and none ends on a synchronizer's first
# stage, whose output must feed nothing but the second.
set core_chains 7
set band [expr {10 * 0.27}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {net} {
  global clock_port_of
  set key [$net getName]
  if {[info exists clock_port_of($key)]} {
    return $clock_port_of($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master"
    }
  }
  set clock_port_of($key) $port
  return $port
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# north to south in bands, alternating direction, from (x, y) pairs
proc snake {flops band_dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {-int($y / $band_dbu)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc is_sync_first_stage {inst} {
  string match *.meta* [$inst getName]
}

proc drives_port {inst} {
  expr {[llength [[[$inst findITerm QN] getNet] getBTerms]] > 0}
}

# FLOPS BY CLOCK
set core_flops {}
set fab_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk_core { lappend core_flops $inst }
    clk_fab { lappend fab_flops $inst }
    default { error "scan_stitch: [$inst getName] is on no known clock" }
  }
}

# STRIPS
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [location $inst] 0] [$inst getName] $inst]
}
set by_x [lsort -index 0 -integer [lsort -index 1 $by_x]]
set per_chain [expr {int(ceil(double([llength $by_x]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip {}
  foreach entry [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
    lappend strip [lindex $entry 2]
  }
  lappend chains [snake $strip [expr {round($band * $dbu)}]]
}
lappend chains [snake $fab_flops [expr {round($band * $dbu)}]]

# STITCH
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set chain 0
foreach flops $chains {
  if {[llength $flops] < 2} {
    error "scan_stitch: chain $chain has [llength $flops] flops"
  }
  # The last flop may be neither a synchronizer's first stage nor a flop that drives a port,
  # nor a spare, which a fix may make either.
  set last [expr {[llength $flops] - 1}]
  set swap $last
  while {$swap >= 0 && ([is_sync_first_stage [lindex $flops $swap]] || [drives_port [lindex $flops $swap]]
      || [string match spare* [[lindex $flops $swap] getName]])} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $flops $swap]
    set flops [lreplace $flops $swap $swap]
    lappend flops $moved
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $tie_cell
  }
  puts "scan_stitch: chain $chain has [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}
