source $::env(BANK_FLOW)/fastroute.tcl

# SRAM clocks on routed wires
# Placement estimates put the SRAMs' lead 15 to 20 ps away from the routed
# bank's, and a global route put it within 6 ps, so the nets of the SRAM leaves are
# chosen again on a first global route, ahead of the flow's own route and of
# the repair that follows it.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
set ::bank_clock_routed 1
source $::env(BANK_FLOW)/macro_clocks.tcl
