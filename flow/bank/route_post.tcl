# a finishing pass of the layout tool's own, if it has one
if {[info exists ::env(LAYOUT_TOOL_ROUTE_FINISH)]} {
  source $::env(LAYOUT_TOOL_ROUTE_FINISH)
}

# SLVT back to LVT on the extracted wires
# The repairs leave the SLVT share near 35%. The flavours share their layout,
# so the swaps need no new routing. Each swap is checked on the slack that
# the swaps before it left, since the bank's setup slack is a few ps.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::env(VT_RECOVER_MARGIN) $::env(BANK_VT_MARGIN)
set ::env(VT_RECOVER_RECHECK) 1
source $::env(BANK_FLOW)/../vt_recover.tcl

# The routed state is kept as DEF before the stock flow checks for unrouted
# nets, so that a route that does not close can still be looked at and timed.
write_def $::env(RESULTS_DIR)/5_2_route_unchecked.def
