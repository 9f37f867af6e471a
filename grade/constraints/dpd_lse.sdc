# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and gets the functional
# periods with scan_en free, so that shift paths are repaired against the tighter clocks.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "dpd_lse.sdc of the 1474.56 MHz grade: unknown mode $mode"
}

# CLOCKS
# clk_fab is timed at three clk_core periods, 2034.51 ps against its 2500 ps, because the
# timer finds no common period for 678.17 and 2500 ps and then times no path between the two
# clocks, so that the bounds on the crossings would hold nothing. Every fab path loses 18.6%;
# an AHB-Lite port path keeps 2034.51 - 1250 - 75 = 709 ps, which the port registers meet.
if {$mode eq "shift"} {
  set core_period 4000.0
  set fab_period 4000.0
} else {
  set core_period 678.17
  set fab_period [expr {3 * $core_period}]
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views exist at the typical corner only, so they are derated
# by 10% at every corner instead of the 5% that characterised cells get.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# SCAN ENABLE
# Functional mode holds scan_en low and shift mode holds it high.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode selects the scan inputs of every flop and opens every clock gate.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]

# capture streams
set stream_inputs [get_ports {ref_tdata* ref_tvalid fb_tdata* fb_tvalid}]
set stream_outputs [get_ports {ref_tready fb_tready}]
set_input_delay {*}$core_edge -max 330 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 330 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# AHB-Lite and interrupt
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$fab_edge -max 1250 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max 1250 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# resets
set_input_delay {*}$core_edge -max 330 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]
set_input_delay {*}$fab_edge -max 1250 [get_ports rst_fab_n]
set_input_delay {*}$fab_edge -min 0 [get_ports rst_fab_n]

# scan
# Shift gives the scan ports 1.0 ns of the 4 ns clock. At the functional periods they take
# the budget of their domain's other ports, because 1.0 ns does not fit 678.17 ps.
if {$mode eq "shift"} {
  set scan_core_budget 1000
  set scan_fab_budget 1000
} else {
  set scan_core_budget 330
  set scan_fab_budget 1250
}
set scan_core_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_core_budget $scan_core_ports
set_input_delay {*}$core_edge -min 0 $scan_core_ports
set_output_delay {*}$core_edge -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_input_delay {*}$fab_edge -max $scan_fab_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_edge -max $scan_fab_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[7]}]

# scan_en is counted against clk_core, whose flops, clock gates and macro enables it mostly drives.
# The flow gives it no budget outside the block: both modes that are signed off hold it constant,
# and with 330 ps its buffer tree to the root gates could not meet 678.17 ps and took the
# repair's effort from the functional paths.
if {$mode eq "flow"} {
  set scan_enable_budget 0
} else {
  set scan_enable_budget $scan_core_budget
}
set_input_delay {*}$core_edge -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# The flow times scan_en as data. It changes only while both clocks run at the shift period
# or are stopped, so its paths to the clk_fab flops need no bound against clk_core.
if {$mode eq "flow"} {
  set_false_path -from [get_ports scan_en] -to [get_clocks clk_fab]
}

# CLOCK CROSSINGS
# clk_core and clk_fab are asynchronous. Every path between them ends at a synchronizer's
# first stage or at a bridge register that samples fields held stable by the four-phase
# handshake. Each such path is bounded to one clk_core period, counted without clock latency.
set crossing_bound 678.17

# synchronizer first stages, by the clock that captures them
set fab_data_pins [lmap pin [all_registers -clock clk_fab -data_pins] {get_full_name $pin}]
set core_sync {}
set fab_sync {}
foreach pin [get_pins -hierarchical *.meta*/D] {
  if {[get_full_name $pin] in $fab_data_pins} {
    lappend fab_sync $pin
  } else {
    lappend core_sync $pin
  }
}
set held_to_core [get_pins {u_bridge.core_write*/D u_bridge.request_addr*/D u_bridge.core_wdata*/D}]
set held_to_fab [get_pins {u_bridge.fab_rdata*/D u_bridge.fab_error*/D}]

# The bridge request and the flush after a fabric reset enter the core as levels through
# two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to $core_sync
# Acknowledge, busy, the core's held reset level, the core's answer to a flush and the interrupt
# enter the fab side as levels through two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $fab_sync
# A synchronizer input has no hold relation to an unrelated clock.
set_false_path -hold -from [get_clocks clk_fab] -to $core_sync
# A synchronizer input has no hold relation to an unrelated clock.
set_false_path -hold -from [get_clocks clk_core] -to $fab_sync

# Address, write data and direction stay stable from request to acknowledge, and the core
# samples them two cycles after the request leaves its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to $held_to_core
# The held fields never change near the core's sampling edge.
set_false_path -hold -from [get_clocks clk_fab] -to $held_to_core

# Read data and error stay stable from the acknowledge until the request drops, and the fab
# side samples them only once the acknowledge has left its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $held_to_fab
# The result fields never change near the fab side's sampling edge.
set_false_path -hold -from [get_clocks clk_core] -to $held_to_fab
