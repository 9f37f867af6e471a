# Usage: RUN_SCRIPT for the flow, with PROOF_NETLIST naming the Verilog to write.
# The placed netlist without the scan outputs, which the RTL ties low, and without taps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(PROOF_NETLIST)
