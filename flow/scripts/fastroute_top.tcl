# Global routing capacity at the top

# The top region is a 530 um strip that takes every partition pin and the combiner tree,
# and with the partitions' reductions it overflowed by about 1,250 tracks, mostly upright
# beside the middle partitions. It keeps more of Metal2 and Metal3.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
