# Global routing layers

source flow/padding.tcl

# Reserve room on the lower layers
# These are set here, not at the floorplan, because the placer reads them too and would inflate the cells.
# With 0.45 on met2 and 0.35 on met3, seven cells still overflowed after 30 rounds, six of them on the pin row along the south macros' top edge.
# With 0.5 on met1, detailed routing left most of its violations as met1 shorts at the pins of small cells,
# and 23,649 after its second round. With 0.7 on met1, and met3 and met4 opened to take the horizontal and
# vertical wires that leave met1, the second round left 11,314 (runs/routing.rst).
set_global_routing_layer_adjustment met1 0.7
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.05
set_routing_layers -signal met1-met4 -clock met3-met4
