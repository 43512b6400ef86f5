# ROUTING LAYERS AND CAPACITY
# M2 and M3 also give the cells their pin access, so a quarter of their
# tracks is held back. M4 to M7 carry the spine's buses and the long runs to
# the ports, straight wires that the detailed router packs closely, so 15%
# is held back there.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7
