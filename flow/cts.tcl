# Usage: RUN_SCRIPT for the flow, from the placed design to 4_cts.odb, 4_cts.sdc and 4_cts.def.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_0_placed.odb 4_0_placed.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clock_pins {clk rclk wclk}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return ""
}

proc is_cell {inst pattern} {
  expr {$inst ne "" && [string match $pattern [[$inst getMaster] getName]]}
}

# Buffers and inverter pairs that timing repair put on a single-load path into a pin, taken out
# again; gives the driver that is left.
proc strip_buffers {sink} {
  while 1 {
    set net [$sink getNet]
    set source [driver_of $net]
    if {[llength [$net getITerms]] != 2} {
      return $source
    }
    if {[is_cell $source BUF*]} {
      set removed [list $source]
      set nets [list $net]
    } elseif {[is_cell $source INV*] && [llength [[input_of $source] getITerms]] == 2 \
        && [is_cell [driver_of [input_of $source]] INV*]} {
      set removed [list $source [driver_of [input_of $source]]]
      set nets [list $net [input_of $source]]
    } else {
      return $source
    }
    set input [input_of [lindex $removed end]]
    $sink disconnect
    $sink connect $input
    foreach inst $removed {
      puts "cts: [$inst getName] taken off the path into [[$sink getInst] getName]"
      odb::dbInst_destroy $inst
    }
    foreach old $nets {
      odb::dbNet_destroy $old
    }
  }
}

# ENABLE REGISTERS BESIDE THE UNIT GATES
# A unit gate's enable is a sequencer register and one NAND with the unit's reset copy. The gate
# sits high in the tree, so its enable path loses the insertion delay below it; the register
# and the NAND stand next to the gate to keep wire off that path.
set unit_gates {}
foreach inst [$block getInsts] {
  if {[string match u_cg_*.u_icg [$inst getName]]} {
    lappend unit_gates $inst
  }
}
if {[llength $unit_gates] != 9} {
  error "cts: found [llength $unit_gates] unit clock gates, not 9"
}
foreach gate $unit_gates {
  set box [$gate getBBox]
  set nand [strip_buffers [$gate findITerm ENA]]
  set register ""
  foreach iterm [$nand getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [strip_buffers $iterm]
    if {$source ne "" && [string match u_seq.en_* [$source getName]]} {
      set register $source
    }
  }
  if {$register eq ""} {
    error "cts: no enable register drives [$gate getName]"
  }
  $nand setLocation [expr {[$box xMin] - [[$nand getMaster] getWidth]}] [$box yMin]
  $register setLocation [$box xMax] [$box yMin]
  puts [format "cts: %s with %s beside it at %.2f %.2f" [$register getName] [$gate getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
detailed_placement
check_placement -verbose

# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives macros a tree of their own, clocked apart from the registers that
# feed them. Their clock pins leave the net while the tree is built and are hung on the
# register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# TREE
# Clock wires are estimated at M5, the layer the trunks take, in place of the platform's
# average over all layers, which is more than twice as resistive.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options {}
if {[info exists ::env(CTS_LEAF_SLEW)]} {
  lappend tree_options -max_slew $::env(CTS_LEAF_SLEW)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  lappend tree_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
set root_buffer BUFx16f_ASAP7_75t_L
if {[info exists ::env(CTS_ROOT_BUFFER)]} {
  set root_buffer $::env(CTS_ROOT_BUFFER)
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_enable -repair_clock_nets {*}$tree_options

# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Each macro gets a leaf buffer of its own beside its clock pins, driven from the net that feeds
# the nearest leaf buffer below its unit gate. Never a net behind a leaf gate, whose enable
# belongs to registers alone.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        incr registers
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

# A macro's clock pins load 25 to 50 fF.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_nets {}
foreach {iterm net} $macro_clocks {
  dict lappend macro_clock_nets [[$iterm getInst] getName] $iterm $net
}
dict for {name pins} $macro_clock_nets {
  lassign $pins first net
  lassign [centre $first] pin_x pin_y
  set best ""
  foreach leaf [leaf_nets $net] {
    set driver [driver_of $leaf]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    foreach other [$leaf getITerms] {
      lassign [centre [$other getInst]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer below [$net getName] for $name"
  }
  set parent [[$best findITerm A] getNet]
  set loads {}
  foreach {iterm net} $pins {
    $iterm connect $parent
    lappend loads [get_pins "$name/[[$iterm getMTerm] getName]"]
  }
  set macro [$block findInst $name]
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set x [expr {double($pin_x) / $dbu + $side * 2.0}]
  set y [expr {double($pin_y) / $dbu}]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  puts [format "cts: %s clocked by %s at %.1f %.1f, fed from the net of %s" $name [get_full_name $buffer] $x $y [$best getName]]
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival once the tree is built.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold buffers in front of the macros' bused pins can drive a whole mask field; the design
# repair sizes them up, and the hold repair then tops up what that took.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
write_def $::env(RESULTS_DIR)/4_cts.def
