# The fix of release 2.4 on spare cells of release 2.2's final database. Only pins move
# between nets: no cell is added, removed, moved or resized.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] ../eco23/edit_procs.tcl]

# The net driven by an inverter on the given net, the one with a load nearest the cell.
proc inverted_net {net near} {
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set length [distance [[$load getInst] getName] $near]
      if {$found eq "" || $length < $best} {
        set found $output
        set best $length
      }
    }
  }
  if {$found eq ""} {
    error "eco edit: no inverter on [$net getName]"
  }
  return $found
}

# THE GROUPS
# The core group is the clk_fab group nearest the core's reset level, the fabric group the
# clk_fab group nearest the fabric's copy of the bridge's level.
set level_register {u_reset.core_in_reset$_SDFF_PP1_}
set copy_register {u_bridge.u_reset_sync.stable$_SDFF_PP0_}
set held {u_bridge.core_held$_SDFF_PP1_}
set reset {u_reset.rst_bridge$_DFF_P_}
set core_group [nearest_group fab_flop_1 $level_register {}]
set fab_group [nearest_group fab_flop_1 $copy_register {}]

# A third group, the one nearest the fabric group, gives the compare and one inverter, so that
# the core and fabric groups keep an inverter, a NOR2 and an XOR2 between them for a later fix
# by the bridge (specification, Release 2.2, Spare plan: every kind within reach).
set third_group [nearest_group xor ${fab_group}_xor [list $core_group $fab_group]]
if {"$core_group $fab_group $third_group" ne $::env(ECO_GROUPS)} {
  error "eco edit: the constraints name $::env(ECO_GROUPS), but $core_group $fab_group $third_group are nearest"
}

# The answer path's spares: the fabric's synchronizer of ask in the core group, answer and the
# core's synchronizer of it in the fabric group.
set path [answer_path_cells $core_group $fab_group]
dict with path {}

# Core group: ask, asked_once and reset_shown, and their logic.
set ask ${core_group}_core_flop_1
set once ${core_group}_core_flop_2
set shown ${core_group}_core_flop_3
set busy ${core_group}_nand_1
set step ${core_group}_nor_1
set toggled ${core_group}_xor
set next_ask ${core_group}_nor_2
set not_high_step ${core_group}_nand_2
set next_once ${core_group}_aoi21
set kept ${core_group}_oai21
set next_shown ${core_group}_and

# Fabric group: the level's new term.
set level ${fab_group}_or

# Third group: the compare of ask with the answer seen, and take inverted.
set differ ${third_group}_xor
set keep ${third_group}_inv_1

# EXISTING NETS
# The core's reset level inverted, the bridge's reset in both polarities, the fabric reset
# high, and the fabric's copy of the bridge's level inverted.
set level_low [pin_net $level_register QN]
set reset_low [pin_net $reset QN]
set reset_high [inverted_net $reset_low $next_ask]
set copy_low [pin_net $copy_register QN]
set fab_reset_high [fabric_reset_net $copy_register]
foreach {label net} [list "core reset level low" $level_low "bridge reset low" $reset_low \
    "bridge reset high" $reset_high "fabric reset high" $fab_reset_high "fabric copy low" $copy_low] {
  puts "eco edit: $label on [$net getName]"
}

# ASK AND ANSWER
map_answer_path [dict merge $path [dict create ask $ask keep $keep]] $fab_reset_high $copy_low

# STEP
# step = level low, not shown, and ask equal to the answer seen.
move $differ A [output_net $ask QN]
move $differ B [output_net $answer_stable QN]
move $busy A $level_low
move $busy B [output_net $shown QN]
move $step A [output_net $busy Y]
move $step B [output_net $differ Y]

# ASK, ASKED ONCE AND SHOWN
# ask = reset low and (ask xor step); once = reset low and (once or step and ask);
# shown = reset low and (shown or step and ask and once).
move $toggled A [output_net $ask QN]
move $toggled B [output_net $step Y]
move $next_ask A $reset_high
move $next_ask B [output_net $toggled Y]
move $ask D [output_net $next_ask Y]
move $not_high_step A [output_net $step Y]
move $not_high_step B [output_net $ask_high Y]
move $next_once A1 [output_net $once QN]
move $next_once A2 [output_net $not_high_step Y]
move $next_once B $reset_high
move $once D [output_net $next_once Y]
move $kept A1 [output_net $not_high_step Y]
move $kept A2 [output_net $once QN]
move $kept B [output_net $shown QN]
move $next_shown A $reset_low
move $next_shown B [output_net $kept Y]
move $shown D [output_net $next_shown Y]

# LEVEL TO THE FABRIC
# High as before, or while the fabric has not answered.
set old_next [pin_net $held D]
move $level A $old_next
move $level B [output_net $shown QN]
move $held D [output_net $level Y]

# RECORDS
write_records [list $ask $once $shown $ask_meta $ask_stable $ask_high $into_ask_stable $busy $step $toggled $next_ask \
    $not_high_step $next_once $kept $next_shown $answer $answer_meta $answer_stable $into_answer_meta \
    $into_answer_stable $differ $take $keep $next_answer $level]
