# Usage: RUN_SCRIPT for the flow, with CLOCK_DB and CLOCK_SDC naming the stage's files in the
# results and CLOCK_REPORT the report to write.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DB) $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/[file rootname $::env(CLOCK_DB)]_clock.spef
  read_spef $::env(RESULTS_DIR)/[file rootname $::env(CLOCK_DB)]_clock.spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc ps {value} {
  format %.1f $value
}

proc arrival {pin kind} {
  get_property [get_pins $pin] arrival_${kind}_rise
}

# SINKS BY UNIT GATE
# Each register and macro clock pin is filed under the unit gate above it, or under "free" for
# the always-on registers, by a walk down the tree from the clock port through buffers and gates.
proc walk {net group} {
  global sinks gates macros
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$inst getMaster] isBlock]} {
      dict lappend macros $group $pin
    } elseif {[string match SDFH* $master]} {
      dict lappend sinks $group $pin
    } elseif {[string match ICG* $master]} {
      set next $group
      if {[string match u_cg_*.u_icg [$inst getName]]} {
        set next [lindex [split [$inst getName] .] 0]
        dict set gates $next $pin
      } else {
        dict incr gates "$group leaf gates"
      }
      walk [[$inst findITerm GCLK] getNet] $next
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk [$output getNet] $group
        }
      }
    }
  }
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "Clock arrivals from the port, late at the slow corner and early at the fast corner, with derates."
puts $out "skew is the spread of late arrivals; a gate row gives the arrival at the gate's own clock pin.\n"
puts $out [format "%-10s %-14s %6s %9s %9s %9s %9s %8s" clock group sinks "gate ps" "min ps" "mean ps" "max ps" "skew ps"]
foreach clock {clk_core clk_fab} {
  set sinks {}
  set gates {}
  set macros {}
  walk [[$block findBTerm $clock] getNet] free
  set every {}
  dict for {group pins} $sinks {
    set late [lmap pin $pins {arrival $pin max}]
    lappend every {*}$late
    set gate "-"
    if {[dict exists $gates $group]} {
      set gate [ps [arrival [dict get $gates $group] max]]
    }
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $out [format "%-10s %-14s %6d %9s %9s %9s %9s %8s" $clock $group [llength $pins] $gate \
      [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
  }
  set low [tcl::mathfunc::min {*}$every]
  set high [tcl::mathfunc::max {*}$every]
  set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
  set early [lmap group [dict keys $sinks] {tcl::mathfunc::min {*}[lmap pin [dict get $sinks $group] {arrival $pin min}]}]
  puts $out [format "%-10s %-14s %6d %9s %9s %9s %9s %8s" $clock all [llength $every] - \
    [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
  puts $out [format "%-10s earliest register arrival at the fast corner %s ps\n" $clock [ps [tcl::mathfunc::min {*}$early]]]
  dict for {group pins} $macros {
    foreach pin $pins {
      puts $out [format "%-10s macro %-36s %-14s late %7s ps, early %7s ps" $clock $pin $group \
        [ps [arrival $pin max]] [ps [arrival $pin min]]]
    }
  }
  dict for {key count} $gates {
    if {[string match "* leaf gates" $key]} {
      puts $out [format "%-10s %s %d" $clock $key $count]
    }
  }
  puts $out ""
}

puts $out "Skew between registers joined by a path, with uncertainty and CRPR:"
close $out
report_clock_skew >> $::env(CLOCK_REPORT)
report_clock_skew -hold >> $::env(CLOCK_REPORT)
report_clock_latency >> $::env(CLOCK_REPORT)
