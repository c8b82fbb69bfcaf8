# Global routing layers

# Take a tenth of each layer's tracks off in place of the platform's quarter.
# With a quarter the first global route overflowed by 1,842 tracks, nearly all
# in the south centre, on gcell edges that all still had free tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
