# Usage: RUN_SCRIPT for the flow, with DEF_DB naming a database in the results and DEF_FILE the DEF to write.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_DB) [regsub {\.odb$} $::env(DEF_DB) .sdc]
write_def $::env(DEF_FILE)
