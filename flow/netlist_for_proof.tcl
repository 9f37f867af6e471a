# Usage: RUN_SCRIPT for the flow, with PROOF_DB naming the database and PROOF_NETLIST the Verilog to write.
# The netlist without the scan outputs, which the RTL ties low, and without taps, fill and decap cells,
# as the final netlist is written.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(PROOF_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [find_physical_only_masters] $::env(PROOF_NETLIST)
