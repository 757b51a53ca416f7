# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid, with the M9 straps as the block's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9

# cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps feed the rails in the channel and the west column, and the
# banks' own obstruction keeps them off the banks
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5

# M6 and M7 straps run over the banks and the channel alike.
# The drop analysis hangs each bank's whole current (about 70 mA) on the
# nodes of its M5 supply pins along the bank's middle row, so what counts
# is how many M5-to-M6 vias lie near that row and how fast the current
# spreads upwards. With M6 at a 4.32 um pitch, M7 at 10.8 and M8 and M9
# at 21.6 the routed top dropped 3.45% on VDD against 1.5%. On the floor-
# plan with the banks' own power, halving the M6 pitch alone gave 3.13%,
# halving M7 and M8/M9 alone 1.97%, and halving M6 and M7 and quartering
# M8/M9 1.15% (VDD) and 1.21% (VSS). The global route had used 13% of M6
# and 16% of M7, so the denser straps leave room for the crossbar.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0

# M8 and M9 mesh, not used for signals
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Via arrays at the default cut pitch break the V6 and V8 spacing rules, so
# these two connections get wider cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks, joined from the M6 straps to their M5 supply pins
define_pdn_grid -macro -cells tywyn_bank -name bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M5 M6}
