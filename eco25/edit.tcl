# The fix of release 2.5 on spare cells of release 2.2's final database. Only pins move
# between nets: no cell is added, removed, moved or resized.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] ../eco23/edit_procs.tcl]

# THE GROUPS
# The core group is the clk_fab group nearest the core's reset level, the fabric group the
# clk_fab group nearest the fabric's copy of the bridge's level, as in release 2.4. The port
# group is the one nearest the core reset's port register, the end group the one nearest the
# fabric group, and two more NAND2s and an OR2 come from the next two groups nearest the core
# group.
# Each kind that has one cell a group is taken from two groups that are not neighbours, so
# that every kind stays within reach (specification, Release 2.2, Spare plan).
set level_register {u_reset.core_in_reset$_SDFF_PP1_}
set port_register {u_reset.reset_port$_DFF_P_}
set copy_register {u_bridge.u_reset_sync.stable$_SDFF_PP0_}
set held {u_bridge.core_held$_SDFF_PP1_}
set core_group [nearest_group fab_flop_1 $level_register {}]
set fab_group [nearest_group fab_flop_1 $copy_register {}]
set port_group [nearest_group core_flop_1 $port_register [list $core_group $fab_group]]
set end_group [nearest_group xor ${fab_group}_xor [list $core_group $fab_group $port_group]]
set nand_group [nearest_group nand_1 ${core_group}_nand_1 [list $core_group $fab_group $port_group $end_group]]
set other_nand_group [nearest_group nand_1 ${core_group}_nand_1 [list $core_group $fab_group $port_group $end_group $nand_group]]
set groups [list $core_group $fab_group $port_group $end_group $nand_group $other_nand_group]
if {$groups ne $::env(ECO_GROUPS)} {
  error "eco edit: the constraints name $::env(ECO_GROUPS), but $groups are nearest"
}

# The answer path's spares as in release 2.4: the fabric's synchronizer of ask in the core
# group, answer and the core's synchronizer of it in the fabric group.
set path [answer_path_cells $core_group $fab_group]
dict with path {}

# Core group: ask, one_change and reset_shown, and the requests of ask.
set ask ${core_group}_core_flop_1
set one_change ${core_group}_core_flop_2
set shown ${core_group}_core_flop_3
set no_step ${core_group}_nand_1
set no_turn ${core_group}_nand_2
set turn ${core_group}_nor_1
set shown_buffer ${core_group}_buf4
set once_buffer ${core_group}_buf2_1

# Fabric group: the compare, reset_shown's next value and the level's new term.
set answered ${fab_group}_xor
set shown_kept ${fab_group}_oai21
set next_shown ${fab_group}_and
set level ${fab_group}_or

# Port group: port_seen, the port register high, one_change's next value and ask's turn. Its
# OR2 has a pin that the router cannot reach, so the level's term takes another group's.
set port_seen ${port_group}_core_flop_1
set port_high ${port_group}_inv_1
set running ${port_group}_and
set once_kept ${port_group}_oai21
set next_once ${port_group}_ao22
set first_or_last ${port_group}_nand_1
set next_ask ${port_group}_xor

# The other groups: take inverted, two NAND2s and the level's term.
set keep ${end_group}_inv_1
set shown_or_once ${nand_group}_nand_1
set once_or_step ${other_nand_group}_nand_1
set held_term ${other_nand_group}_or

# EXISTING NETS
# The port register low, and the fabric reset high and the fabric's copy of the level low as
# in release 2.4.
set port_low [pin_net $port_register QN]
set copy_low [pin_net $copy_register QN]
set fab_reset_high [fabric_reset_net $copy_register]
foreach {label net} [list "port register low" $port_low "fabric reset high" $fab_reset_high "fabric copy low" $copy_low] {
  puts "eco edit: $label on [$net getName]"
}

# ASK AND ANSWER
map_answer_path [dict merge $path [dict create ask $ask keep $keep]] $fab_reset_high $copy_low

# PORT
# port_seen = port register; the port register high drives the rest.
move $port_high A $port_low
move $port_seen D [output_net $port_high Y]

# HANDSHAKE
# answered = ask equal to the answer seen; running = not shown and not the first edge after
# the port; step = answered and running.
# reset_shown and one_change drive gates in five groups through a buffer each, as a spare flop
# alone gives too slow an edge for ask's next value.
set ask_low [output_net $ask QN]
move $once_buffer A [output_net $one_change QN]
set once_low [output_net $once_buffer Y]
move $shown_buffer A [output_net $shown QN]
set shown_low [output_net $shown_buffer Y]
set port_seen_low [output_net $port_seen QN]
move $answered A [output_net $ask_high Y]
move $answered B [output_net $answer_stable QN]
move $running A $shown_low
move $running B $port_seen_low
move $no_step A [output_net $answered Y]
move $no_step B [output_net $running Y]

# reset_shown = port low and (shown or step and one_change).
move $shown_kept A1 [output_net $no_step Y]
move $shown_kept A2 $once_low
move $shown_kept B $shown_low
move $next_shown A $port_low
move $next_shown B [output_net $shown_kept Y]
move $shown D [output_net $next_shown Y]

# one_change = port ? shown or port_seen and one_change : one_change or step.
move $once_kept A1 $port_seen_low
move $once_kept A2 $once_low
move $once_kept B $shown_low
move $once_or_step A $once_low
move $once_or_step B [output_net $no_step Y]
move $next_once A1 [output_net $port_high Y]
move $next_once A2 [output_net $once_kept Y]
move $next_once B1 $port_low
move $next_once B2 [output_net $once_or_step Y]
move $one_change D [output_net $next_once Y]

# ask = ask xor turn, turn = port low, answered, and port_seen or neither shown nor one_change.
move $shown_or_once A $shown_low
move $shown_or_once B $once_low
move $first_or_last A $port_seen_low
move $first_or_last B [output_net $shown_or_once Y]
move $no_turn A [output_net $answered Y]
move $no_turn B [output_net $first_or_last Y]
move $turn A [output_net $port_high Y]
move $turn B [output_net $no_turn Y]
move $next_ask A [output_net $ask_high Y]
move $next_ask B [output_net $turn Y]
move $ask D [output_net $next_ask Y]

# LEVEL TO THE FABRIC
# High as before, or while the port register is set, or while the fabric has not answered.
set old_next [pin_net $held D]
move $held_term A [output_net $port_high Y]
move $held_term B $shown_low
move $level A $old_next
move $level B [output_net $held_term Y]
move $held D [output_net $level Y]

# RECORDS
write_records [list $ask $one_change $shown $port_seen $ask_meta $ask_stable $ask_high $into_ask_stable \
    $no_step $no_turn $turn $answer $answer_meta $answer_stable $into_answer_meta $into_answer_stable $take \
    $next_answer $answered $shown_kept $next_shown $level $port_high $running $once_kept $next_once \
    $first_or_last $held_term $next_ask $keep $shown_or_once $once_or_step $shown_buffer $once_buffer]
