# The fix of release 2.3 on spare cells of release 2.2's final database. Only pins move
# between nets: no cell is added, removed, moved or resized.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] edit_procs.tcl]

# THE GROUP
# The spare group nearest the register that sends the core's level to the fabric. Its spare
# flops are on the clk_core tree already.
set held {u_bridge.core_held$_SDFF_PP1_}
set source {u_bridge.u_reset_sync.stable$_SDFF_PP0_}
set reset {u_reset.rst_bridge$_DFF_P_}
lassign [centre $held] hx hy
set group ""
foreach candidate [$block getInsts] {
  if {![regexp {^(spare\d\d)_core_flop_1$} [$candidate getName] -> prefix]} {
    continue
  }
  lassign [centre [$candidate getName]] gx gy
  set distance [expr {abs($gx - $hx) + abs($gy - $hy)}]
  if {$group eq "" || $distance < $best} {
    set group $prefix
    set best $distance
  }
}
puts [format "eco edit: group %s, %.1f um from %s" $group [expr {$best / double($dbu)}] $held]
if {$group ne $::env(ECO_GROUP)} {
  error "eco edit: the constraints name $::env(ECO_GROUP), but $group is nearest"
}

set meta ${group}_core_flop_1
set stable ${group}_core_flop_2
set shown ${group}_core_flop_3
set into_meta ${group}_inv_1
set into_stable ${group}_inv_2
set either ${group}_nand_1
set kept ${group}_and
set level ${group}_or

# NET OF THE BRIDGE'S RESET, NOT INVERTED
# The reset register's output is inverted (QN), and repair may have split its loads behind
# buffers; the net among them with a load nearest the group serves.
lassign [centre $kept] kx ky
set candidates [list [pin_net $reset QN]]
set reset_net ""
while {[llength $candidates]} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^BUF} [[$load getMaster] getName]]} {
      lappend candidates [[$load findITerm Y] getNet]
      continue
    }
    lassign [centre [$load getName]] lx ly
    set distance [expr {abs($lx - $kx) + abs($ly - $ky)}]
    if {$reset_net eq "" || $distance < $reset_best} {
      set reset_net $net
      set reset_best $distance
    }
  }
}
puts [format "eco edit: reset low on %s, a load %.1f um from the group" [$reset_net getName] \
  [expr {$reset_best / double($dbu)}]]

# SYNCHRONIZER INTO CLK_CORE
# The fabric's copy of the level, from the inverted output of its second stage. An inverter
# before each stage keeps both holding the copy as it is, as synthesis builds a synchronizer
# from these flops, so that the registers match the patched RTL's in polarity.
move $into_meta A [pin_net $source QN]
move $meta D [output_net $into_meta Y]
move $into_stable A [output_net $meta QN]
move $stable D [output_net $into_stable Y]

# LEVEL SEEN
# shown = reset low and (shown or seen), from the inverted outputs of both registers.
move $either A [output_net $shown QN]
move $either B [output_net $stable QN]
move $kept A $reset_net
move $kept B [output_net $either Y]
move $shown D [output_net $kept Y]

# LEVEL TO THE FABRIC
# High as before, or while the level has not been seen.
set old_next [pin_net $held D]
move $level A $old_next
move $level B [output_net $shown QN]
move $held D [output_net $level Y]

# RECORDS
write_records [list $meta $stable $shown $into_meta $into_stable $either $kept $level]
