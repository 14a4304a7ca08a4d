# Before global routing

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Layer capacity
# Met4 stays two thirds empty while met1 and met2 take the channels' wiring, so met3
# and met4 keep nearly all their tracks. These are set here, not at the floorplan,
# because the global placer reads them too and inflates cells by them.
# After the repair at global routing of R44, six horizontal tiles at the corners of the
# centre column stayed one track over through five incremental rounds, and the router
# advised less adjustment (GRT-0704), so met1 and met3 give up less.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.02
set_global_routing_layer_adjustment met4 0.05

# Clock nets on met3 and met4
# The flow sets signal layers alone, and in run R39 the detailed router took a trunk
# net 2 mm round the core's edge on met1 and met2 (6 kOhm, 3.8 ns at ss).
set_routing_layers -signal met1-met4 -clock met3-met4
