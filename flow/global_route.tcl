# Global routing layers

source flow/padding.tcl

# Reserve room on the lower layers
# These are set here, not at the floorplan, because the placer reads them too and would inflate the cells.
# With 0.45 on met2 and 0.35 on met3, seven cells still overflowed after 30 rounds, six of them on the pin row along the south macros' top edge.
# With 0.7 on met1, 0.15 on met3 and 0.05 on met4 a scratch detailed route left half the markers
# after its second round, but the flow's repair at global routing then stopped with GRT-0183
# (heap underflow in the 3D maze router) on a net above the south macros (runs/routing.rst).
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.3
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
