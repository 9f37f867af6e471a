# LIBRARIES AND LAYOUT
# ASAP7 platform and Liberty corner
set platform $::env(PLATFORM_DIR)
set corner $::env(POWER_CORNER)
foreach kind {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_*.lib*]] end]
  }
}
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# placed or routed DEF
read_def $::env(POWER_DEF)

# functional mode constraints
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# PARASITICS
# extracted SPEF, if given
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics extracted $::env(POWER_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
}

# POWER OF THE WINDOW
# window name, activity file and scope
puts "POWER window $::env(POWER_WINDOW)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "POWER annotation"
report_activity_annotation
puts "POWER report"
report_power -digits 5
