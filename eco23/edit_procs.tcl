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
