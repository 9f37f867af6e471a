# WIRE SHAPES
# A net's routing as a list of shapes: {segment LAYER x0 y0 x1 y1}, {patch LAYER x0 y0 x1 y1}
# or {via NAME x y}, with a via placed by its origin.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set items [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $items begin $wire
  while {[$items next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "eco: [$net getName] has a via that is not the technology's"
      }
      set box [$via getBBox]
      lappend shapes [list via [$via getName] [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      set kind [expr {[$items isPatch] ? "patch" : "segment"}]
      lappend shapes [list $kind [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWireShapeItr $items
  return $shapes
}

# The net's wire rebuilt from shapes, one path a shape. Segments must have the layer's own
# width, which the encoder extends by half at each end.
proc set_net_shapes {net shapes} {
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $shapes]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        error "eco: no via $name"
      }
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      continue
    }
    lassign $shape kind name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$kind eq "patch"} {
      $encoder newPath $layer ROUTED
      $encoder addPoint $x0 $y0
      $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
      continue
    }
    set width [$layer getWidth]
    set half [expr {$width / 2}]
    $encoder newPath $layer ROUTED
    if {$x1 - $x0 >= $y1 - $y0} {
      if {$y1 - $y0 != $width} {
        error "eco: [$net getName] has a $name shape of width [expr {$y1 - $y0}], not $width"
      }
      $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
      $encoder addPoint [expr {$x1 - $half}] [expr {$y0 + $half}]
    } else {
      if {$x1 - $x0 != $width} {
        error "eco: [$net getName] has a $name shape of width [expr {$x1 - $x0}], not $width"
      }
      $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
      $encoder addPoint [expr {$x0 + $half}] [expr {$y1 - $half}]
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc pin_box {iterm} {
  set box [$iterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A via's box on its cut layer, from the via's own definition.
proc via_box {name x y} {
  set via [[[ord::get_db] getTech] findVia $name]
  set box [$via getBBox]
  list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}

# PIN CONTACT
# A pin's shapes by layer, placed as its instance is; rows here use R0, MX, MY and R180.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set corners {}
      foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch $orient {
          R0 { lappend corners [expr {$x + $px}] [expr {$y + $py}] }
          MX { lappend corners [expr {$x + $px}] [expr {$y + $height - $py}] }
          MY { lappend corners [expr {$x + $width - $px}] [expr {$y + $py}] }
          R180 { lappend corners [expr {$x + $width - $px}] [expr {$y + $height - $py}] }
          default { error "eco: [$inst getName] has orientation $orient" }
        }
      }
      lassign $corners ax ay bx by
      lappend shapes [list [$layer getName] [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
        [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    }
  }
  return $shapes
}

# A wire shape's boxes by layer.
proc shape_boxes {shape} {
  if {[lindex $shape 0] ne "via"} {
    return [list [lrange $shape 1 5]]
  }
  lassign $shape kind name x y
  set boxes {}
  foreach box [[[[ord::get_db] getTech] findVia $name] getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc touches {shape pins} {
  boxes_touch [shape_boxes $shape] $pins
}

proc boxes_touch {a b} {
  foreach x $a {
    foreach y $b {
      if {[lindex $x 0] eq [lindex $y 0] && [overlaps [lrange $x 1 4] [lrange $y 1 4]]} {
        return 1
      }
    }
  }
  return 0
}

# A shape on the layers that the fix may change, which ECO_LAYERS lists.
proc changeable {shape} {
  foreach box [shape_boxes $shape] {
    if {[lindex $box 0] ni $::env(ECO_LAYERS)} {
      return 0
    }
  }
  return 1
}
