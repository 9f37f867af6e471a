# Each changed net keeps its wires but the vias onto pins that it lost. Pins that it gained
# get a branch to its nearest pin that the kept wires still reach; a net with no wire left
# is routed whole.
source [file join [file dirname [info script]] shapes.tcl]
read_db $::env(ECO_IN)
set block [ord::get_db_block]

foreach move [split [string trim [read [open $::env(ECO_MOVES)]]] \n] {
  lassign $move net name pin
  lappend lost($net) {*}[pin_shapes [[$block findInst $name] findITerm $pin]]
}

# PLACES TO KEEP CLEAR
# A pin within 0.3 um of a violation of an earlier round is a branch's target only if no
# other pin of the part will do.
set avoided {}
set dbu [$block getDbUnitsPerMicron]
foreach line [split [string trim [read [open $::env(ECO_AVOID)]]] \n] {
  if {$line ne ""} {
    lassign $line layer x0 y0 x1 y1
    set reach [expr {0.3 * $dbu}]
    lappend avoided [list [expr {$x0 * $dbu - $reach}] [expr {$y0 * $dbu - $reach}] \
      [expr {$x1 * $dbu + $reach}] [expr {$y1 * $dbu + $reach}]]
  }
}
proc near_avoided {box} {
  foreach place $::avoided {
    if {[overlaps $box $place]} {
      return 1
    }
  }
  return 0
}

set branches {}
set fresh {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  set net [$block findNet $name]
  set shapes [net_shapes $net]
  set kept {}
  set dropped 0
  # Shapes onto a lost pin go, and then every dead end that they leave, one shape at a time,
  # as long as it lies on the layers that the fix may change.
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins {*}[pin_shapes $iterm]
  }
  foreach shape $shapes {
    if {[info exists lost($name)] && [touches $shape $lost($name)]} {
      incr dropped
    } else {
      lappend kept $shape
    }
  }
  set pruning [expr {$dropped > 0}]
  while {$pruning} {
    set pruning 0
    set boxes [lmap shape $kept {shape_boxes $shape}]
    for {set i 0} {$i < [llength $kept]} {incr i} {
      set shape [lindex $kept $i]
      if {![changeable $shape] || [touches $shape $pins]} {
        continue
      }
      set neighbours 0
      set anchored 0
      for {set j 0} {$j < [llength $kept]} {incr j} {
        if {$j != $i && [boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
          incr neighbours
          if {![changeable [lindex $kept $j]]} {
            set anchored 1
          }
        }
      }
      # A via that reaches nothing on one of its metals is a dead end too.
      set open_side 0
      if {[lindex $shape 0] eq "via"} {
        set via [[[ord::get_db] getTech] findVia [lindex $shape 1]]
        foreach side [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          set side_boxes [lsearch -all -inline -index 0 [lindex $boxes $i] $side]
          set reached [boxes_touch $side_boxes $pins]
          for {set j 0} {$j < [llength $kept] && !$reached} {incr j} {
            if {$j != $i && [boxes_touch $side_boxes [lindex $boxes $j]]} {
              set reached 1
            }
          }
          if {!$reached} {
            set open_side 1
          }
        }
      }
      if {($neighbours < 2 || $open_side) && !$anchored} {
        set kept [lreplace $kept $i $i]
        incr dropped
        set pruning 1
        break
      }
    }
  }
  # CONNECTED PARTS
  # Kept shapes and the net's pins join where they touch on a layer. Each part that holds pins
  # but not the part with the most pins gets a branch from one of its pins to the nearest pin
  # of that part.
  set nodes {}
  foreach shape $kept {
    lappend nodes [shape_boxes $shape]
  }
  set iterms [$net getITerms]
  foreach iterm $iterms {
    lappend nodes [pin_shapes $iterm]
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  proc root {i} {
    upvar parent parent
    while {$parent($i) != $i} {
      set i $parent($i)
    }
    return $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[root $i] == [root $j]} {
        continue
      }
      set joined 0
      foreach a [lindex $nodes $i] {
        foreach b [lindex $nodes $j] {
          if {[lindex $a 0] eq [lindex $b 0] && [overlaps [lrange $a 1 4] [lrange $b 1 4]]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        set parent([root $i]) [root $j]
      }
    }
  }
  array unset part
  set first [llength $kept]
  for {set k 0} {$k < [llength $iterms]} {incr k} {
    lappend part([root [expr {$first + $k}]]) [lindex $iterms $k]
  }
  set main ""
  foreach key [array names part] {
    if {$main eq "" || [llength $part($key)] > [llength $part($main)]} {
      set main $key
    }
  }

  # Wires that join no two pins, all on the layers that the fix may change, go too.
  set fixed 0
  foreach shape $kept {
    if {![changeable $shape]} {
      incr fixed
    }
  }
  if {[llength $kept] && [llength $part($main)] < 2 && $fixed == 0} {
    incr dropped [llength $kept]
    set kept {}
  }
  if {$dropped} {
    set_net_shapes $net $kept
    if {[lsort [net_shapes $net]] ne [lsort $kept]} {
      error "eco prune: $name does not keep its shapes when rebuilt"
    }
  }
  if {![llength $kept]} {
    lappend fresh $name
    puts "eco prune: $name has no wire and is routed whole"
    array unset parent
    continue
  }
  foreach key [lsort [array names part]] {
    if {$key eq $main} {
      continue
    }
    set iterm [lindex $part($key) 0]
    lassign [pin_box $iterm] x0 y0 x1 y1
    set best ""
    foreach target $part($main) {
      lassign [pin_box $target] tx0 ty0 tx1 ty1
      set distance [expr {abs($tx0 + $tx1 - $x0 - $x1) + abs($ty0 + $ty1 - $y0 - $y1)}]
      if {[near_avoided [list $tx0 $ty0 $tx1 $ty1]]} {
        set distance [expr {$distance + 1000000000}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $target
        set best_distance $distance
      }
    }
    set from "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    set to "[[$best getInst] getName] [[$best getMTerm] getName]"
    lappend branches [list $name {*}$from {*}$to]
    puts "eco prune: $name branches from $from to $to"
  }
  array unset parent
  puts "eco prune: $name keeps [llength $kept] shapes, drops $dropped"
}

set out [open $::env(ECO_BRANCHES) w]
foreach branch $branches {
  puts $out $branch
}
close $out
set out [open $::env(ECO_FRESH) w]
foreach name $fresh {
  puts $out $name
}
close $out
write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
