# ROUTING LAYERS
# Signals stay on M2 to M7, with M8 and M9 left to the supply straps. Clock
# nets above the leaves take M5 and up.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# At the platform's flat 0.25 the first routes overflowed on the horizontal
# layers only, most of it on M6 in the channel between the column A macros.
# M2 is kept light for pin access, and the upper layers, which few pins
# block, give up less.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
