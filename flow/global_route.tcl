# Global routing layers

source flow/padding.tcl

# Reserve room on the lower layers, set here rather than at floorplan so that the placer does not inflate cells
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.35
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
