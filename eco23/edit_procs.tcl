# Pin moves on spare cells and their records, shared by the metal-only fixes' edit scripts.
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "eco edit: no instance $name"
  }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco edit: $name/$pin is on no net"
  }
  return $net
}

proc centre {name} {
  set box [[inst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance between the centres of two cells, in database units.
proc distance {from to} {
  lassign [centre $from] fx fy
  lassign [centre $to] tx ty
  expr {abs($fx - $tx) + abs($fy - $ty)}
}

# The group of a kind whose cell lies nearest the anchor, leaving out the groups named.
proc nearest_group {pattern anchor skip} {
  set group ""
  foreach candidate [[ord::get_db_block] getInsts] {
    if {![regexp "^(spare\\d\\d)_$pattern\$" [$candidate getName] -> prefix] || $prefix in $skip} {
      continue
    }
    set length [distance [$candidate getName] $anchor]
    if {$group eq "" || $length < $::group_best} {
      set group $prefix
      set ::group_best $length
    }
  }
  if {$group eq ""} {
    error "eco edit: no spare $pattern near $anchor"
  }
  puts [format "eco edit: group %s, %.1f um from %s" $group [expr {$::group_best / double([[ord::get_db_block] getDbUnitsPerMicron])}] $anchor]
  return $group
}

# NETS BEFORE THE EDIT
# Each pin that moves, and every net that gains or loses one, is written down.
set changed {}
set moves {}
proc move {name pin net} {
  global changed
  # A spare that the fix takes is no longer held from repair.
  [inst $name] setDoNotTouch 0
  set iterm [[inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend changed [$old getName]
    lappend ::moves [list [$old getName] $name $pin]
    $iterm disconnect
  }
  $iterm connect $net
  lappend changed [$net getName]
  puts "eco edit: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

proc output_net {name pin} {
  set iterm [[inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_${name}_$pin"]
    $iterm connect $net
  }
  return $net
}

# THE ANSWER PATH OF RELEASES 2.4 AND 2.5
# The fabric reset high at the NOR2 that loads the second stage of the fabric's copy of the
# level, on the input that the copy's first stage does not drive.
proc fabric_reset_net {copy_register} {
  set copy_driver ""
  foreach iterm [[pin_net $copy_register D] getITerms] {
    if {[$iterm isOutputSignal]} {
      set copy_driver [$iterm getInst]
    }
  }
  if {$copy_driver eq "" || ![regexp {^NOR2} [[$copy_driver getMaster] getName]]} {
    error "eco edit: the copy's second stage is not loaded through a NOR of the fabric reset"
  }
  set fab_reset_high ""
  foreach iterm [$copy_driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set from_meta 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {u_reset_sync\.meta} [[$other getInst] getName]]} {
        set from_meta 1
      }
    }
    if {!$from_meta} {
      set fab_reset_high $net
    }
  }
  if {$fab_reset_high eq ""} {
    error "eco edit: no fabric reset net at [$copy_driver getName]"
  }
  return $fab_reset_high
}

# The spares of the answer path, as releases 2.4 and 2.5 take them: the fabric's synchronizer
# of ask in the core group, answer and the core's synchronizer of it in the fabric group.
proc answer_path_cells {core_group fab_group} {
  dict create ask_meta ${core_group}_fab_flop_1 ask_stable ${core_group}_fab_flop_2 \
      ask_high ${core_group}_inv_1 into_ask_stable ${core_group}_inv_2 \
      answer ${fab_group}_fab_flop_1 answer_meta ${fab_group}_core_flop_1 \
      answer_stable ${fab_group}_core_flop_2 into_answer_meta ${fab_group}_inv_1 \
      into_answer_stable ${fab_group}_nand_1 take ${fab_group}_nor_1 \
      next_answer ${fab_group}_aoi22 tie_high ${fab_group}_tie_high
}

# ask into clk_fab, answer = take ? ask_stable : answer with take = fabric reset low and the
# copy high, and answer into clk_core. An inverter before each stage keeps the registers in the
# RTL's polarity, as the spare flops give only QN; a NAND2 with an input tied high is the second
# core stage's inverter. cells names the spare of each role.
proc map_answer_path {cells fab_reset_high copy_low} {
  dict with cells {
    move $ask_high A [output_net $ask QN]
    move $ask_meta D [output_net $ask_high Y]
    move $into_ask_stable A [output_net $ask_meta QN]
    move $ask_stable D [output_net $into_ask_stable Y]

    move $take A $fab_reset_high
    move $take B $copy_low
    move $keep A [output_net $take Y]
    move $next_answer A1 [output_net $take Y]
    move $next_answer A2 [output_net $ask_stable QN]
    move $next_answer B1 [output_net $keep Y]
    move $next_answer B2 [output_net $answer QN]
    move $answer D [output_net $next_answer Y]

    move $into_answer_meta A [output_net $answer QN]
    move $answer_meta D [output_net $into_answer_meta Y]
    move $into_answer_stable A [output_net $answer_meta QN]
    move $into_answer_stable B [pin_net $tie_high H]
    move $answer_stable D [output_net $into_answer_stable Y]
  }
}

# RECORDS
# The changed nets, the pins that moved and the spare cells that the fix took, then the
# edited database and its DEF.
proc write_records {used} {
  set out [open $::env(ECO_NETS) w]
  foreach name [lsort -unique $::changed] {
    puts $out $name
  }
  close $out
  set out [open $::env(ECO_MOVES) w]
  foreach move $::moves {
    puts $out $move
  }
  close $out
  set out [open $::env(ECO_USED) w]
  foreach name $used {
    puts $out $name
  }
  close $out
  puts "eco edit: [llength [lsort -unique $::changed]] nets changed"

  write_db $::env(ECO_OUT)
  write_def $::env(ECO_DEF)
}
