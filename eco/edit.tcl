read_db $::env(ECO_START)
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set touched [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco edit: no cell $name in the start database"
  }
  return $inst
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    touch $net
  }
  return $net
}

# The cells that the old cones leave without a load are found from here.
proc fanin_cells {net} {
  set found {}
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $master]} {
        continue
      }
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return $found
}

# NEW REGISTERS
# Each becomes the scan flop of its size and flavour, as at the floorplan. A clk_fab register
# takes the clock leaf, scan enable and chain place of a removed hold-off register while there
# is one; the others hang on the leaf of a bridge register of their clock and join its chain
# just ahead of it.
set fab_slots [lsort $eco_removed]
set fab_anchor [find_inst {u_bridge.request$_SDFFE_PP0P_}]
set core_anchor [find_inst {u_bridge.armed$_SDFFE_PP0P_}]
set new_cells {}
set new_clock_sinks {}
set fab_added {}
set core_added {}
foreach entry $eco_added {
  lassign $entry name master clock
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} $master -> drive flavour]} {
    error "eco edit: $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
  set output [new_net "${name}__qn"]
  [$inst findITerm QN] connect $output
  lappend new_cells $name
  if {$clock eq "clk_fab"} {
    lappend fab_added $inst
  } else {
    lappend core_added $inst
  }
}

set slotted [lrange $fab_added 0 [expr {[llength $fab_slots] - 1}]]
set fab_extra [lrange $fab_added [llength $fab_slots] end]
foreach inst $slotted slot $fab_slots {
  if {$inst eq ""} {
    continue
  }
  set old [find_inst $slot]
  foreach pin {CLK SE SI} {
    reconnect [$inst findITerm $pin] [[$old findITerm $pin] getNet]
  }
}

proc join_chain {anchor insts} {
  if {![llength $insts]} {
    return
  }
  set anchor_si [$anchor findITerm SI]
  set chain_net [$anchor_si getNet]
  foreach inst $insts {
    reconnect [$inst findITerm CLK] [[$anchor findITerm CLK] getNet]
    reconnect [$inst findITerm SE] [[$anchor findITerm SE] getNet]
    reconnect [$inst findITerm SI] $chain_net
    set chain_net [[$inst findITerm QN] getNet]
  }
  reconnect $anchor_si $chain_net
}
join_chain $fab_anchor $fab_extra
join_chain $core_anchor $core_added

# A register that leaves a clock gate's bank hangs on the free leaf of the bridge register.
foreach entry $eco_clocks {
  lassign $entry name clock
  set anchor [expr {$clock eq "clk_fab" ? $fab_anchor : $core_anchor}]
  reconnect [[find_inst $name] findITerm CLK] [[$anchor findITerm CLK] getNet]
  lappend new_clock_sinks $name
}

# NET OF A CONE PIN
proc cone_net {key} {
  global block
  lassign $key kind name pin
  switch -- $kind {
    cone {
      return [new_net "eco_net$name"]
    }
    new {
      return [[[find_inst $name] findITerm QN] getNet]
    }
    cell {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco edit: $name/$pin drives no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco edit: no port $name"
      }
      return [$bterm getNet]
    }
  }
  error "eco edit: unknown cone key $key"
}

# CONES
foreach entry $eco_cells {
  lassign $entry name master pins
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco edit: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master "eco$name"]
  lappend new_cells "eco$name"
  foreach {pin key} $pins {
    set iterm [$inst findITerm $pin]
    $iterm connect [cone_net $key]
    touch [$iterm getNet]
  }
}

# ENDPOINTS
set old_cones {}
foreach entry $eco_endpoints {
  lassign $entry target pin key
  set iterm [[find_inst [lindex $target 1]] findITerm $pin]
  lappend old_cones {*}[fanin_cells [$iterm getNet]]
  reconnect $iterm [cone_net $key]
}

# REMOVED REGISTERS
# Their chain successors now hang on the new registers' outputs: move every scan input and
# scan port still on the old output, and everything between the two, to the new register.
proc chain_loads {net} {
  set moved {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend moved $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set after [[$inst findITerm Y] getNet]
      if {$after ne "NULL" && [llength [chain_loads $after]] == [llength [$after getITerms]] - 1} {
        lappend moved $iterm
      }
    }
  }
  return $moved
}

set removed_cells {}
foreach slot $fab_slots inst $slotted {
  set old [find_inst $slot]
  if {$inst eq ""} {
    error "eco edit: no new clk_fab register takes the chain place of $slot"
  }
  set old_output [[$old findITerm QN] getNet]
  set new_output [[$inst findITerm QN] getNet]
  foreach iterm [chain_loads $old_output] {
    reconnect $iterm $new_output
  }
  foreach bterm [$old_output getBTerms] {
    error "eco edit: $slot drives port [$bterm getName]; move it by hand"
  }
  lappend old_cones {*}[fanin_cells [[$old findITerm D] getNet]]
  foreach iterm [$old getITerms] {
    touch [$iterm getNet]
  }
  lappend removed_cells $slot
  odb::dbInst_destroy $old
}

# SWEEP
# Old cone cells whose outputs no longer reach a load go, until none is left.
set candidates [dict create]
foreach inst $old_cones {
  dict set candidates [$inst getName] 1
}
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict unset candidates $name
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed_cells $name
      odb::dbInst_destroy $inst
      dict unset candidates $name
      set swept 1
    }
  }
}

set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}

# RECORD
set out [open $::env(ECO_REPORT) w]
puts $out "cells added [llength $new_cells]"
foreach name [lsort $new_cells] {
  puts $out "  added $name"
}
puts $out "cells removed [llength $removed_cells]"
foreach name [lsort $removed_cells] {
  puts $out "  removed $name"
}
foreach name [lsort $new_clock_sinks] {
  puts $out "  clock $name"
}
puts $out "nets touched [dict size $touched], emptied $emptied"
close $out

set out [open $::env(ECO_NETS) w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out

puts "eco edit: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $touched] nets touched"
write_db $::env(ECO_OUT)
