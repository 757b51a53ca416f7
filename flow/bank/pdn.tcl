# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cell grid, with the bank's supply pins on the M5 straps
define_pdn_grid -name {bank} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {bank} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {bank} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {bank} -layer {M3} -width {0.09} -spacing {0.09} -pitch {10.8} -offset {1.026}
add_pdn_stripe -grid {bank} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_connect -grid {bank} -layers {M1 M2}
add_pdn_connect -grid {bank} -layers {M2 M3}
add_pdn_connect -grid {bank} -layers {M2 M5}

# SRAM supply: their M4 rails meet the M5 straps that run over them
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -orient {R0 MY MX R180} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid {sram} -layers {M4 M5}
