4a source /opt/signoff/sdc.tcl
