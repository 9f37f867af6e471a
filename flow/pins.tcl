# PIN PLACEMENT
# Capture streams in the middle third of the west edge, next to the capture buffer. The north
# edge carries scan in its west half, the core clock and reset at its middle, and the fab
# clock, reset, AHB-Lite and interrupt in its east half, above the bridge and the sums.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

proc span {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# west
set stream_low [expr {$height / 3.0}]
set stream_high [expr {2.0 * $height / 3.0}]
# With STREAM_PIN_CLEARANCE (um) set, the span starts that far above the capture buffer, so that
# no stream pin faces the buffer's edge and every pin keeps a channel into the core.
if {[info exists ::env(STREAM_PIN_CLEARANCE)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set buffer_top [expr {double([[$inst getBBox] yMax]) / $dbu}]
      set stream_low [expr {max($stream_low, $buffer_top + $::env(STREAM_PIN_CLEARANCE))}]
    }
  }
}
set stream_middle [expr {($stream_low + $stream_high) / 2.0}]
set_io_pin_constraint -region [span left $stream_middle $stream_high] -group -order \
  -pin_names {ref_tdata[*] ref_tvalid ref_tready}
set_io_pin_constraint -region [span left $stream_low $stream_middle] -group -order \
  -pin_names {fb_tdata[*] fb_tvalid fb_tready}

# north, west half
set_io_pin_constraint -region [span top [expr {0.10 * $width}] [expr {0.45 * $width}]] -group -order \
  -pin_names {scan_en scan_in[*] scan_out[*]}

# north, middle
set_io_pin_constraint -region [span top [expr {0.46 * $width}] [expr {0.54 * $width}]] \
  -pin_names {clk_core rst_core_n}

# north, east half
set_io_pin_constraint -region [span top [expr {0.55 * $width}] [expr {0.60 * $width}]] \
  -pin_names {clk_fab rst_fab_n}
set_io_pin_constraint -region [span top [expr {0.60 * $width}] [expr {0.92 * $width}]] -group -order \
  -pin_names {hsel htrans[*] hwrite hsize[*] hburst[*] hprot[*] hready haddr[*] hwdata[*] hrdata[*] hreadyout hresp irq}
