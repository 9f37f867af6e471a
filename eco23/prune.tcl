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

set branches {}
set fresh {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
  set net [$block findNet $name]
  set shapes [net_shapes $net]
  set kept {}
  set dropped 0
  # A via onto a lost pin leaves its top layer's box as a patch, so that the layers above its
  # cut keep their shapes.
  foreach shape $shapes {
    set drop [expr {[info exists lost($name)] && [touches $shape $lost($name)]}]
    if {!$drop} {
      lappend kept $shape
      continue
    }
    incr dropped
    if {[lindex $shape 0] eq "via"} {
      set top [[[[[ord::get_db] getTech] findVia [lindex $shape 1]] getTopLayer] getName]
      foreach box [shape_boxes $shape] {
        set patch [list patch {*}$box]
        if {[lindex $box 0] eq $top && ![touches $patch $lost($name)]} {
          lappend kept $patch
        }
      }
    }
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
    continue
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
