# Signal layers and global routing capacity
# Signals stay on Metal1 to TopMetal1, since TopMetal2 carries chip power.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Metal2 holds most pin access and crowds first, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
