# global routing capacity
# Over the macros only M5 is free, so all east-west wiring shares M2 and M4 in
# the band along the channel. The layers keep less in reserve than the
# platform's 25%, M2 a little more than the rest, since its rails crowd it.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
