# Before global routing

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Layer capacity
# The stock 0.2 on every layer leaves met1 and met2 too full for the detailed router
# beside the SRAM pins. These are set here, not at the floorplan, because the global
# placer reads them too and inflates cells by them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
