# global routing capacity
# The banks leave only M6 and M7 over most of the die. With the platform's
# 25% in reserve on every layer an 80 um channel overflowed by 38,900
# tracks in its middle. With 15% on M2, whose rails crowd it, and 5% above,
# 143 tracks were left in the 100 um channel and the router closed in ten
# minutes.
set_global_routing_layer_adjustment M2 $::env(TOP_ADJUST_M2)
set_global_routing_layer_adjustment M3-M5 $::env(TOP_ADJUST_LOWER)
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(TOP_ADJUST_UPPER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# no net keeps layers of its own
if {[info exists ::env(TOP_LONG_NETS)]} {
    source $::env(TOP_LONG_NETS)
}

# repair at global route follows the top's own prices and parts
if {[info exists ::env(TOP_TOOL_SETTINGS)]} {
    source $::env(TOP_TOOL_SETTINGS)
}
