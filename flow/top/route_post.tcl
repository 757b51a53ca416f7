# a finishing pass of the layout tool's own, if it has one
if {[info exists ::env(LAYOUT_TOOL_ROUTE_FINISH)]} {
    source $::env(LAYOUT_TOOL_ROUTE_FINISH)
}

# The routed state is kept as DEF before the stock flow checks for unrouted
# nets, so that a route that does not close can still be looked at.
write_def $::env(RESULTS_DIR)/5_2_route_unchecked.def
