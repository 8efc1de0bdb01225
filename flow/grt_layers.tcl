# Global route layer adjustments

# Give each layer its own adjustment
# Metal2 carries most pin access, so it is held emptiest; the upper layers keep most of their tracks for the spine.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
