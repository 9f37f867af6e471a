# MACRO PLACEMENT
# Data flow runs west to east: capture buffer in the south-west corner, the FFT delay lines
# in stage order along the south edge, the weight table east of them, and the spectra store
# stacked in the north-east corner facing the Gram lane. Every macro has its pins on one
# vertical edge at M4, so only R0 (pins west) and MY (pins east) are used.
set channel_min 15.12
set halo_x 0.54
set halo_y 1.08
set pin_clearance 2.16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc on_sites {x} {
  expr {round($x / 0.054) * 0.054}
}

# FIND THE MACROS
set capture [macros_of fakeram_256x64]
set delay_lines [concat [macros_of fakeram7_128x64 *u_fft*] [macros_of fakeregfile_64x64 *u_fft*]]
set weights [macros_of fakeram7_128x64 *u_weights*]
set spectra [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of fakeregfile_128x64]]

# Stage order follows the delay, longest first (dl256, dl128, dl64).
set delay_lines [lsort -decreasing -integer -command {apply {{a b} {
  regexp {dl([0-9]+)} [$a getName] -> length_a
  regexp {dl([0-9]+)} [$b getName] -> length_b
  expr {$length_a - $length_b}
}}} $delay_lines]

if {[llength $capture] != 1 || [llength $delay_lines] != 3 || [llength $weights] != 1 || [llength $spectra] != 3} {
  error "macros.tcl: expected 1 capture, 3 delay-line, 1 weight and 3 spectra macros"
}

# CHANNELS
# The five channels beside pin edges share what the macros leave of the core width; the
# Gram lane between weight table and spectra store gets half of the spare width.
set south_row [concat $capture $delay_lines $weights]
set macro_width [lindex [size_of [lindex $spectra 0]] 0]
foreach inst $south_row {
  set macro_width [expr {$macro_width + [lindex [size_of $inst] 0]}]
}
set spare [expr {$core_urx - $core_llx - $macro_width - 5 * $channel_min}]
if {$spare < 0} {
  error [format "macros.tcl: core is %.2f um short of five %.2f um channels" [expr {-$spare}] $channel_min]
}
set channel [expr {$channel_min + $spare / 8.0}]
set gram_channel [expr {$channel_min + $spare / 2.0}]

# SOUTH EDGE
set x $core_llx
set placed {}
foreach inst $south_row {
  lassign [size_of $inst] width height
  place_macro -macro_name [$inst getName] -location [list [on_sites $x] $core_lly] -orientation MY -exact
  lappend placed $inst
  set x [expr {$x + $width + ($inst eq [lindex $weights 0] ? $gram_channel : $channel)}]
}

# EAST EDGE
lassign [size_of [lindex $spectra 0]] stack_width stack_height
set stack_x [expr {$core_urx - $stack_width}]
if {[expr {3 * $stack_height}] > [expr {$core_ury - $core_lly}]} {
  error "macros.tcl: the spectra stack is taller than the core"
}
set y $core_ury
foreach inst $spectra {
  set y [expr {$y - $stack_height}]
  place_macro -macro_name [$inst getName] -location [list $stack_x $y] -orientation R0 -exact
  lappend placed $inst
}

# KEEP-OUTS
# A halo round every macro, and a soft blockage along each pin edge, so that the wires into
# the pins are not crowded out by cells placed against the macro.
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach inst $placed {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
  set depth [expr {round($pin_clearance * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
  puts [format "macro %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
