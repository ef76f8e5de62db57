# CLOCK LAYERS
# Clock nets run on Metal4 and Metal5, where the wire resistance is a quarter of Metal2's, and reach
# their pins through via stacks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
