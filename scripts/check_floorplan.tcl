set target_utilization 0.54
set target_aspect 1.4
set min_channel 14.0
set max_scan_enable_fanout 64

# ASAP7 platform of the flow
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# placed DEF
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

proc pass {text} {
  puts "ok:   $text"
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# The first of the files that sets the name gives its value, so that a grade's settings can
# include release 1.0's and override some of them.
proc read_setting {files name} {
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*)\$" $text -> value]} {
      return [string trim $value]
    }
  }
  error "$name is not set in $files"
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]

# floorplan.mk of the run
set sized [read_setting $::env(CHECK_SIZE) CORE_AREA]
lassign $sized llx lly urx ury
if {abs($urx - $llx - $width) > 0.01 || abs($ury - $lly - $height) > 0.01} {
  fail [format "core %.3f x %.3f um differs from the sized core %s" $width $height $sized]
} else {
  pass [format "core %.3f x %.3f um as sized" $width $height]
}
set aspect [expr {$width / $height}]
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  fail [format "aspect %.3f, not %.1f with the long side east-west" $aspect $target_aspect]
} else {
  pass [format "aspect %.3f, long side east-west" $aspect]
}
if {abs(fmod($width, 0.054)) > 0.001 && abs(fmod($width, 0.054) - 0.054) > 0.001} {
  fail "core width is not a whole number of sites"
}
if {abs(fmod($height, 0.27)) > 0.001 && abs(fmod($height, 0.27) - 0.27) > 0.001} {
  fail "core height is not a whole number of rows"
}
set channel [open $::env(CHECK_SIZE)]
regexp {start utilization ([0-9.]+)%} [read $channel] -> start
close $channel
if {abs($start / 100.0 - $target_utilization) > 0.005} {
  fail "start utilization $start%, not 54%"
} else {
  pass "start utilization $start% of the core, from the synthesized netlist with scan flops"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
pass [format "placed utilization %.1f%%" [expr {100.0 * $area / $width / $height}]]

# MACROS
# Orientation gives the pin edge: the LEF pins are on the west edge, so R0 faces west and MY faces east.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc facing {inst} {
  switch [$inst getOrient] {
    R0 { return west }
    MY { return east }
    default { return [$inst getOrient] }
  }
}

set capture [macros_of fakeram_256x64]
set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend all_macros $inst
  }
}
if {[llength $all_macros] != 8} {
  fail "[llength $all_macros] macros, not 8"
}

foreach inst $capture {
  set box [$inst getBBox]
  if {[$box xMin] != [$core xMin] || [$box yMin] != [$core yMin]} {
    fail "capture buffer [$inst getName] is not flush with the south-west corner"
  } elseif {[facing $inst] ne "east"} {
    fail "capture buffer [$inst getName] faces [facing $inst], not east"
  } else {
    pass "capture buffer in the south-west corner, pins east"
  }
}

set south {}
foreach inst [concat [macros_of fakeram7_128x64] [macros_of fakeregfile_64x64]] {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    fail "[$inst getName] is not flush with the south edge"
  }
  if {[facing $inst] ne "east"} {
    fail "[$inst getName] faces [facing $inst], not east"
  }
  lappend south [list [$box xMin] [$inst getName]]
}
set order {}
foreach entry [lsort -integer -index 0 $south] {
  lappend order [lindex $entry 1]
}
set expected {}
foreach pattern {*u_dl256* *u_dl128* *u_dl64* *u_weights*} {
  lappend expected [lsearch -inline $order $pattern]
}
if {$order ne $expected} {
  fail "south edge order is $order, not the FFT stages then the weight table"
} else {
  pass "south edge west to east: [join $order {, }], pins east"
}

set stack {}
foreach inst [macros_of fakeregfile_128x64] {
  set box [$inst getBBox]
  if {[$box xMax] != [$core xMax]} {
    fail "[$inst getName] is not flush with the east edge"
  }
  if {[facing $inst] ne "west"} {
    fail "[$inst getName] faces [facing $inst], not west"
  }
  lappend stack [list [$box yMin] [$box yMax]]
}
set stack [lsort -integer -index 0 $stack]
if {[lindex $stack end 1] != [$core yMax]} {
  fail "spectra stack does not reach the north-east corner"
}
for {set i 1} {$i < [llength $stack]} {incr i} {
  if {[lindex $stack $i 0] != [lindex $stack [expr {$i - 1}] 1]} {
    fail "spectra macros are not stacked edge to edge"
  }
}
pass "spectra stack on the east edge, pins west"

# Every pin edge has a channel of at least min_channel um that no other macro enters.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach inst $all_macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set depth [expr {round($min_channel * $dbu)}]
  if {[facing $inst] eq "east"} {
    set channel_box [list $x1 $y0 [expr {$x1 + $depth}] $y1]
  } else {
    set channel_box [list [expr {$x0 - $depth}] $y0 $x0 $y1]
  }
  foreach other $all_macros {
    if {$other ne $inst && [overlaps [box_of $other] $channel_box]} {
      fail "[$other getName] lies in the pin channel of [$inst getName]"
    }
  }
  if {[lindex $channel_box 0] < [$core xMin] || [lindex $channel_box 2] > [$core xMax]} {
    fail "pin channel of [$inst getName] runs out of the core"
  }
  if {[$inst getHalo] eq "NULL"} {
    fail "[$inst getName] has no halo"
  }
}
pass "every pin edge has a channel of $min_channel um and every macro a halo"

set pin_keepouts 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr pin_keepouts
  }
}
if {$pin_keepouts < [llength $all_macros]} {
  fail "$pin_keepouts soft keep-outs for [llength $all_macros] macro pin edges"
} else {
  pass "$pin_keepouts soft keep-outs along the macro pin edges"
}

# PIN SIDES
set die [$block getDieArea]
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  list $best $x $y
}

set die_width [$die dx]
set die_height [$die dy]
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [side_of $bterm] side x y
  set want ""
  if {[regexp {^(ref|fb)_t} $name]} {
    set want west
    if {$y < $die_height / 3.0 || $y > 2.0 * $die_height / 3.0} {
      fail "$name is outside the middle third of the west edge"
    }
  } elseif {[regexp {^(h[a-z]+|irq)} $name]} {
    set want north
    if {$x < $die_width / 2.0} {
      fail "$name is in the west half of the north edge"
    }
  } elseif {[regexp {^scan_} $name]} {
    set want north
    if {$x > $die_width / 2.0} {
      fail "$name is in the east half of the north edge"
    }
  } elseif {[regexp {^(clk_|rst_)} $name]} {
    set want north
  }
  if {$want eq ""} {
    fail "port $name belongs to no pin group"
  } elseif {$side ne $want} {
    fail "$name is on the $side edge, not the $want edge"
    incr wrong
  }
}
pass "every port on its edge and in its part of the edge ($wrong off)"

# ROUTING LAYERS
set top_layer [read_setting $::env(CHECK_CONFIG) MAX_ROUTING_LAYER]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {$top_layer ne "M7"} {
  fail "MAX_ROUTING_LAYER is $top_layer, not M7"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
pass "supply wires and pins on $top_layer and below; MAX_ROUTING_LAYER $top_layer"

# SCAN
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [clock_port [[$inst findITerm CLK] getNet]]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [clock_port [[$inst findITerm A] getNet]]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}

# The scan inputs that a net reaches, through the buffers and inverters that repair added,
# and the ports at the end of those buffers.
proc scan_loads {net} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend flops $inst
    } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lassign [scan_loads [[$inst findITerm Y] getNet]] more more_ports
      lappend flops {*}$more
      lappend ports {*}$more_ports
    }
  }
  list $flops $ports
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set want [expr {$chain == 7 ? "clk_fab" : "clk_core"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set ports {}
  while {$length <= $scan_flops} {
    lassign [scan_loads $net] flops ports
    if {[llength $flops] != 1} {
      break
    }
    set last [lindex $flops 0]
    incr length
    dict set clocks [clock_port [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm QN] getNet]
  }
  if {[llength $flops] > 1} {
    fail "chain $chain branches after $length flops"
  }
  set ends_at_port [expr {"scan_out\[$chain\]" in $ports}]
  if {!$ends_at_port} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {[dict keys $clocks] ne [list $want]} {
    fail "chain $chain is clocked by [dict keys $clocks], not $want alone"
  }
  if {$last ne "" && [string match *.meta* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "      chain $chain: $length flops on [dict keys $clocks]"
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on the eight chains"
} else {
  pass "eight chains hold all $scan_flops scan flops, each on one clock"
}

# scan_en reaches every scan flop and clock gate through a tree of buffers.
proc tree_fanout {net} {
  set widest 0
  set buffers 0
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lassign [tree_fanout [[$inst findITerm Y] getNet]] below_widest below_buffers
      set widest [expr {max($widest, $below_widest)}]
      incr buffers [expr {1 + $below_buffers}]
    }
  }
  list [expr {max($widest, $loads)}] $buffers
}
lassign [tree_fanout [[$block findBTerm scan_en] getNet]] widest buffers
if {$widest > $max_scan_enable_fanout || $buffers == 0} {
  fail "scan_en tree has $buffers buffers and a net with $widest loads"
} else {
  pass "scan_en is a tree of $buffers buffers, no net with over $widest loads"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets held"
