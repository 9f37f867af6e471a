# SPARE CELLS
# Twenty-four groups on a grid of 6 x 4 tiles, created after global placement. Spare flops hang on
# their clock's tree with the data input tied low, every other input is tied low, and the
# outputs are left open. The chains are then stitched again, so that spare flops join them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set columns 6
set rows 4

# each kind as {name master count}; the clk_fab kinds go only to the groups by the fabric logic
set group_kinds {
  {core_flop SDFHx1_ASAP7_75t_R 3}
  {core_gate ICGx1_ASAP7_75t_L 1}
  {nand NAND2x1_ASAP7_75t_L 2}
  {nor NOR2x1_ASAP7_75t_L 2}
  {and AND2x2_ASAP7_75t_L 1}
  {or OR2x2_ASAP7_75t_L 1}
  {xor XOR2x2_ASAP7_75t_L 1}
  {inv INVx1_ASAP7_75t_L 2}
  {aoi21 AOI21x1_ASAP7_75t_L 1}
  {oai21 OAI21x1_ASAP7_75t_L 1}
  {aoi22 AOI22x1_ASAP7_75t_L 1}
  {ao22 AO22x1_ASAP7_75t_L 1}
  {buf4 BUFx4_ASAP7_75t_L 1}
  {buf2 BUFx2_ASAP7_75t_L 2}
  {tie_low TIELOx1_ASAP7_75t_L 1}
  {tie_high TIEHIx1_ASAP7_75t_L 1}
}
set fab_kinds {
  {fab_flop SDFHx1_ASAP7_75t_R 2}
  {fab_gate ICGx1_ASAP7_75t_L 1}
}
set fab_groups 4

# MACRO KEEP-OUTS
# A group must not land on a macro or the rowless band around it.
set keepout [expr {round(2.16 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

proc spare_free {x y} {
  foreach box $::spare_blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
set ::spare_blocked $blocked

# GROUP CENTRES
# The tile's centre, or else the free point of the tile nearest to it on a 0.54 um grid.
set tile_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set step [expr {round(0.54 * $dbu)}]
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $row * $tile_height}]
    set cx [expr {round($x0 + $tile_width / 2)}]
    set cy [expr {round($y0 + $tile_height / 2)}]
    set best {}
    set best_distance 0
    for {set x [expr {round($x0) + $step}]} {$x < $x0 + $tile_width - $step} {incr x $step} {
      for {set y [expr {round($y0) + $step}]} {$y < $y0 + $tile_height - $step} {incr y $step} {
        if {![spare_free $x $y]} {
          continue
        }
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best eq {}} {
      puts "place_spares: tile $column,$row has no free point, no group"
      continue
    }
    lappend centres $best
  }
}

# GROUPS BY THE FABRIC LOGIC
# The groups nearest the most clk_fab flops, a flop counting for its nearest group.
proc spare_clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [spare_clock_port [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  return ""
}
foreach centre $centres {
  set fab_count($centre) 0
}
set fab_total 0
set fab_x 0.0
set fab_y 0.0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [spare_clock_port $net] ne "clk_fab"} {
    continue
  }
  set box [$inst getBBox]
  set fx [expr {([$box xMin] + [$box xMax]) / 2}]
  set fy [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $centre
      set nearest_distance $distance
    }
  }
  incr fab_count($nearest)
  incr fab_total
  set fab_x [expr {$fab_x + $fx}]
  set fab_y [expr {$fab_y + $fy}]
}
if {$fab_total == 0} {
  error "place_spares: no clk_fab flop found"
}
# Groups with as many flops rank by their distance to the flops' centre.
set ranked {}
foreach centre $centres {
  lassign $centre cx cy
  lappend ranked [list $fab_count($centre) [expr {abs($cx - $fab_x / $fab_total) + abs($cy - $fab_y / $fab_total)}] $centre]
}
set fab_centres {}
set ranked [lsort -integer -decreasing -index 0 [lsort -real -increasing -index 1 $ranked]]
foreach entry [lrange $ranked 0 [expr {$fab_groups - 1}]] {
  lappend fab_centres [lindex $entry 2]
}
puts "place_spares: $fab_total clk_fab flops, by group [lmap entry $ranked {lindex $entry 0}]"

# NETS SHARED BY ALL GROUPS
proc spare_port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "place_spares: port $name has no net"
  }
  return $net
}
set scan_enable [spare_port_net $block scan_en]
set clock(core) [spare_port_net $block clk_core]
set clock(fab) [spare_port_net $block clk_fab]

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "place_spares: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# GROUPS
# Cells are laid out in rows of seven from the centre's row; the detailed placer legalizes them.
set group 0
set created 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix [format "spare%02d" $group]
  set row_of_centre [expr {([$core yMin] + (($cy - [$core yMin]) / $row_height) * $row_height)}]
  set tie_low [odb::dbNet_create $block "${prefix}_low"]
  set slot 0
  set cells {}
  set kinds $group_kinds
  if {$centre in $fab_centres} {
    set kinds [concat $kinds $fab_kinds]
  }
  foreach kind $kinds {
    lassign $kind name master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "place_spares: no master $master_name"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst_name [expr {$count > 1 ? "${prefix}_${name}_$index" : "${prefix}_$name"}]
      set inst [odb::dbInst_create $block $master $inst_name]
      set x [expr {$cx - 3 * round(1.62 * $dbu) + ($slot % 7) * round(1.62 * $dbu)}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      set y [expr {$row_of_centre + ($slot / 7 - 2) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells $inst
      incr slot
      incr created
    }
  }

  # ties, gates, flops
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    switch -glob -- $master_name {
      TIELO* {
        spare_connect $inst L $tie_low
        $inst setDoNotTouch 1
      }
      TIEHI* {
        odb::dbNet_create $block "${prefix}_high"
        spare_connect $inst H [$block findNet "${prefix}_high"]
        $inst setDoNotTouch 1
      }
      ICG* {
        foreach pin {CLK ENA SE} {
          spare_connect $inst $pin $tie_low
        }
        $inst setDoNotTouch 1
      }
      SDFH* {
        set domain [expr {[string match *_core_flop* [$inst getName]] ? "core" : "fab"}]
        set output [odb::dbNet_create $block "[$inst getName]_qn"]
        spare_connect $inst QN $output
        spare_connect $inst SI $output
        spare_connect $inst SE $scan_enable
        spare_connect $inst D $tie_low
        set flop_clock([$inst getName]) $domain
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_low
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  foreach inst $cells {
    set name [$inst getName]
    if {[info exists flop_clock($name)]} {
      spare_connect $inst CLK $clock($flop_clock($name))
    }
  }
  lassign [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] ux uy
  puts [format "place_spares: %s at %.2f %.2f um, %d cells" $prefix $ux $uy [llength $cells]]
  incr group
}
puts "place_spares: $group groups, $created cells"

# The spares' supply pins, by the platform's rules.
global_connect

# CHAINS
# Stitched again by place, now with the spare flops.
source [file join [file dirname [info script]] scan_stitch.tcl]
