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
# The bank's abstract gives each M5 supply strap as short pieces, so the drop
# analysis spreads a bank's current along its straps instead of putting all of
# it on the middle row. An abstract with each strap as one shape fails this
# grid. The worst drop is then in the channel, where the top's cells reach
# the M6 straps along the M5 straps: at 32.4 um on M6 a cluster of clock
# buffers there dropped 1.57%, at 16.2 um 0.82%.
# Each M6 and M7 strap lies under an M8 or M9 strap of its own net: pitches in
# multiples of 5.4 um, the mesh's offset, and its 2.6 um from VSS to VDD. A VSS
# strap left between two M8 straps of its net sent its current along M7, and
# VSS dropped 1.32% against 0.78% on VDD.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.312 -pitch 16.2 -offset 5.0
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 2.312 -pitch 21.6 -offset 5.0

# M8 and M9 mesh, not used for signals
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Via arrays at the default cut pitch break the V6 and V8 spacing rules, so
# these two connections get wider cut pitches. M6 and M7 straps of equal
# width get bar cuts, which a pitch of 0.34 by 0.08 um keeps at least 45 nm
# apart both ways.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks, joined from the M6 straps to their M5 supply pins
define_pdn_grid -macro -cells tywyn_bank -name bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M5 M6}
