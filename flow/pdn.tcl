# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5, M6 and M7, and the block's supply pins on the M7 straps.
# M8 and M9 stay free for the top's grid.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.128} -pitch {5.4} -offset {2.0} -extend_to_boundary
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart where the deck asks for 45 nm.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRID
# The SRAM supply pins run east-west on M4; M5 and M6 straps cross every macro.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -default -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.6}
add_pdn_stripe -grid {macros} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
add_pdn_connect -grid {macros} -layers {M6 M7} -cut_pitch {0.34 0.08}
