# Global routing layers

# Route signals on M2 to M7 and the clock trees on M4 to M7
# M4 gives clock nets a second horizontal layer beside M6, which is crowded
# where signals cross the register file columns.
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve routing capacity by layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

# Estimate clock wires on M5, as the tree was built
set_wire_rc -clock -layer M5
