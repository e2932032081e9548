# Tie cell padding

# Keep conb_1 a site away from its neighbours, since some abutments break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
