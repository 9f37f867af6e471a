proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FREE SPACE
# Fill and decap cells are the only free space in the routed block. Rows are kept as sorted
# lists of their fill cells, so that a run of touching ones can take a new cell.
proc read_free_space {} {
  global rows fill_in_row block
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
  }
  set fill_in_row [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      set box [$inst getBBox]
      dict lappend fill_in_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  foreach y [dict keys $fill_in_row] {
    dict set fill_in_row $y [lsort -integer -index 0 [dict get $fill_in_row $y]]
  }
}

# Runs of touching fill cells in a row, as start, end and names.
proc fill_runs {y} {
  global fill_in_row
  set runs {}
  if {![dict exists $fill_in_row $y]} {
    return $runs
  }
  set start ""
  foreach cell [dict get $fill_in_row $y] {
    lassign $cell x0 x1 name
    if {$start ne "" && $x0 == $end} {
      set end $x1
      lappend names $name
    } else {
      if {$start ne ""} {
        lappend runs [list $start $end $names]
      }
      set start $x0
      set end $x1
      set names [list $name]
    }
  }
  if {$start ne ""} {
    lappend runs [list $start $end $names]
  }
  return $runs
}

# The new cell goes to the nearest run that holds it, beside the cells it connects to.
proc place_near {inst x y} {
  global rows fill_in_row block
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    lassign $row row_y orient row_x0 row_x1
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    foreach run [fill_runs $row_y] {
      lassign $run x0 x1 names
      if {$x1 - $x0 < $width} {
        continue
      }
      set at [expr {max($x0, min($x - $width / 2, $x1 - $width))}]
      # fill cells sit on the site grid, so the cell starts where one of them starts
      set start $x0
      foreach name $names {
        set box [[$block findInst $name] getBBox]
        if {[$box xMin] <= $at && [$box xMin] + $width <= $x1} {
          set start [$box xMin]
        }
      }
      set cost [expr {$dy + abs($start + $width / 2 - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $orient $start]
      }
    }
  }
  if {$best eq ""} {
    error "eco place: no room for [$inst getName]"
  }
  lassign $best cost row_y orient start
  set kept {}
  set taken {}
  foreach cell [dict get $fill_in_row $row_y] {
    lassign $cell x0 x1 name
    if {$x1 > $start && $x0 < $start + $width} {
      lappend taken $name
      odb::dbInst_destroy [$block findInst $name]
    } else {
      lappend kept $cell
    }
  }
  dict set fill_in_row $row_y $kept
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  return $taken
}

# NEW CELLS
# Cells that connect to placed ones go first, each to the mean of its placed neighbours on
# nets of up to 16 pins (clock and scan enable nets say nothing about the place). Returns the
# fill cells taken out.
proc place_new {pending} {
  set fill_removed {}
  while {[llength $pending]} {
    set next {}
    set progress 0
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour isPlaced]} {
            lassign [center $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs]} {
        lappend next $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      lappend fill_removed {*}[place_near $inst $x $y]
      incr progress
    }
    if {!$progress} {
      error "eco place: [llength $next] cells have no placed neighbour"
    }
    set pending $next
  }
  return $fill_removed
}
