# Usage: RUN_SCRIPT for the flow, with FLOORPLAN_SIZE naming the make fragment to write.
set utilization 0.54
set aspect 1.4
set row_height 0.27
set site_width 0.054
# The macros' M4 pins meet the M4 tracks (0.048 um pitch) only where a macro edge lies on a
# multiple of that pitch, and the macros stand flush with the core's south and north edges.
# Both edges are therefore on the common grid of rows and M4 tracks (2.16 um, eight rows).
set margin 2.16
set rows_per_grid 8
set tap_distance 25.0

set netlist $::env(RESULTS_DIR)/1_2_yosys.v
read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# CELL AND MACRO AREA
# Every flop counts as the scan flop it becomes after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set scan [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$scan eq "NULL"} {
      error "no scan flop for [$master getName]"
    }
    set master $scan
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
}

# TAPS
# One tap every tap_distance along each row and an endcap at each end; the estimate feeds
# back into the area once, which is enough because the taps are under 1% of it.
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area / $aspect)}]
  set width [expr {$height * $aspect}]
  set rows [expr {int(ceil($height / $row_height))}]
  set taps [expr {$rows * (2 + int(ceil($width / $tap_distance)))}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# SNAP TO ROWS AND SITES
# Rows come in whole grids of eight. The spectra stack stands flush with the core's east edge,
# and its pins' access points land where the edge falls on the M3 and M5 tracks. One grade's
# core, with the edge a quarter of an M5 pitch off release 1.0's, left 915 router violations at
# those pins, so the width keeps release 1.0's place on every grid: 8n + 4 sites, 0.432 um (the
# common multiple of the site width and both track pitches) a step. Of the grids just below and
# above the ideal height, and the widths just below and above the ideal area at each, the one
# nearest 54% with its aspect within 1% of 1.4 is taken.
set height [expr {sqrt($core_area / $aspect)}]
set needed [expr {$cell_area + $macro_area + $taps * $tap_area}]
set best ""
foreach grids [list [expr {int(floor($height / $row_height / $rows_per_grid))}] \
    [expr {int(ceil($height / $row_height / $rows_per_grid))}]] {
  set candidate_rows [expr {$rows_per_grid * $grids}]
  set candidate_height [expr {$candidate_rows * $row_height}]
  set steps [expr {($core_area / $candidate_height / $site_width - 4) / 8.0}]
  foreach step [list [expr {int(floor($steps))}] [expr {int(ceil($steps))}]] {
    set candidate_sites [expr {8 * $step + 4}]
    set candidate_width [expr {$candidate_sites * $site_width}]
    set error [expr {abs($needed / ($candidate_width * $candidate_height) - $utilization)}]
    if {abs($candidate_width / $candidate_height - $aspect) <= 0.01 * $aspect
        && ($best eq "" || $error < [lindex $best 0])} {
      set best [list $error $candidate_rows $candidate_sites]
    }
  }
}
# Where neither grid has such a width next to the ideal area, every width of those two grids
# within 1% of the aspect is tried.
if {$best eq ""} {
  foreach grids [list [expr {int(floor($height / $row_height / $rows_per_grid))}] \
      [expr {int(ceil($height / $row_height / $rows_per_grid))}]] {
    set candidate_rows [expr {$rows_per_grid * $grids}]
    set candidate_height [expr {$candidate_rows * $row_height}]
    set low [expr {int(ceil((0.99 * $aspect * $candidate_height / $site_width - 4) / 8.0))}]
    set high [expr {int(floor((1.01 * $aspect * $candidate_height / $site_width - 4) / 8.0))}]
    for {set step $low} {$step <= $high} {incr step} {
      set candidate_sites [expr {8 * $step + 4}]
      set candidate_width [expr {$candidate_sites * $site_width}]
      set error [expr {abs($needed / ($candidate_width * $candidate_height) - $utilization)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $candidate_rows $candidate_sites]
      }
    }
  }
}
if {$best eq ""} {
  error "floorplan: no outline on the grids is within 1% of the aspect"
}
lassign $best error sized_rows sized_sites

# FROZEN OUTLINE
# Fixed at a release's RTL freeze (FROZEN_CORE, rows and sites, in the flow settings); the sizing
# above is still run and recorded next to it. Before the freeze the sized core is used.
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) rows sites
} else {
  set rows $sized_rows
  set sites $sized_sites
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set start_utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# RECORD
set hash [lindex [exec sha256sum $netlist] 0]
set out [open $::env(FLOORPLAN_SIZE) w]
puts $out "# Sized from $netlist"
puts $out "# netlist sha256 $hash"
puts $out [format "# cells %d (flops %d, as scan flops), cell area %.1f um2, macros %.1f um2, taps %d (%.1f um2)" \
  $cells $flops $cell_area $macro_area $taps [expr {$taps * $tap_area}]]
puts $out [format "# sized core %d rows, %d sites; frozen core %d rows, %d sites" $sized_rows $sized_sites $rows $sites]
puts $out [format "# core %.3f x %.3f um (%d rows, %d sites), aspect %.3f, start utilization %.2f%%" \
  $core_width $core_height $rows $sites [expr {$core_width / $core_height}] [expr {100 * $start_utilization}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out

puts [format "floorplan: core %.3f x %.3f um, start utilization %.2f%%" $core_width $core_height [expr {100 * $start_utilization}]]
