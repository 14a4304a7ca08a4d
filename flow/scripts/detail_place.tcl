# Before detailed placement

# Supplies of the buffers that repair added
global_connect

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so tie cells get a site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
