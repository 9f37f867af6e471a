# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and flavour. odb cannot swap between
# masters with different pins, so each flop is rebuilt under its own name. Until the chains
# are stitched after the first placement, each scan flop shifts its own output.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}__qn"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates it infers; shift needs them open.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL" && ![string match TIE* [driver_master $net]]} {
    error "scan_swap: [$inst getName] has a test enable from logic"
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr opened
}

# Tie cells left without loads go.
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

puts "scan_swap: $swapped flops swapped, $opened clock gates opened for shift, $removed tie cells removed"
