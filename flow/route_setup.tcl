# Routing set-up

# Keep signals on M2 to M7 and the clock trunks on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# Reserve less of the upper layers, which carry few pins
# Wires between channels cross the SRAM stacks on M5 to M7 alone, since the
# SRAMs block M1 to M4.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
