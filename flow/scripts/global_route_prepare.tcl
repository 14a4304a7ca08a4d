# Before global routing

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Layer capacity
# The stock 0.2 on every layer leaves met1 and met2 too full for the detailed router
# beside the SRAM pins, but 0.45 and 0.35 there left the channels short of vertical
# tracks in global routing while met4 stayed two thirds empty. These are set here, not
# at the floorplan, because the global placer reads them too and inflates cells by them.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
