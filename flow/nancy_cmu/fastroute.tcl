# nancy_cmu global routing layers

# Keep M7 open over the partitions
# M7 is the only top layer over a partition. The global router blocks a layer
# that a macro obstructs below while the routing range ends above it, so with
# M7 as the top routing layer it found no track over a partition. M8 joins
# the range with no capacity, which keeps every signal off it.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
