# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner of every flavour; the macros come last, since the first file sets the units.
foreach kind {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {L R SL} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_*.lib*]
    foreach lib [lsort $found] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# CELL CHOICE
# Scan flops are swapped in after the floorplan, so only flops with a scan twin may be used:
# DFFHQx4 has none, nor have the flops with asynchronous controls.
set_tie_cells -per_port
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R}

# DESIGN
read_rtl -top dpd_lse {*}$rtl_files
set_reset_inputs {rst_core_n rst_fab_n}

# REGISTERS
# Stage-local copies of counters and enables are there to split fan-out, so equal registers
# stay apart, and every register keeps the value the RTL names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Leaf gates on register banks with a shared enable, below the unit gates of the RTL.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# SLVT counts a quarter larger than its twins, so it is used where time is short, and the
# share stays well under the 32% cap after repair.
set_layout_estimate -figures {leak_price 0.25}

read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

# RESULTS
write_netlist $out_dir/dpd_lse.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
