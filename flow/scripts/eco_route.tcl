# Detailed routing and antennas of the timing ECO's repaired database
# Environment: ODB (eco_timing.tcl's result, globally routed), OUT, DRC_REPORT,
# SLOW_LIBERTY, FLOW_SCRIPTS, VIA_IN_PIN_MIN_LAYER, VIA_IN_PIN_MAX_LAYER, UNROUTE_PINS
# Run by eco_route_driver.tcl, once for each try. The nets of the pins in UNROUTE_PINS
# lose their wires before the route.

foreach liberty $::env(SLOW_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(ODB)
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/routed_settings.tcl

# Nets of pins without an access point
# The router can stop with DRT-1231 on a pin without an access point, on a net that the
# ECO did not touch (u_res_out/drop_count[5]'s RESET_B in run R41, the RESET_B of
# u_fft_agu/stage[2] in R48, where the router of a fresh session stops there on the
# unchanged routed database too). Such a net is routed again from its guides in the
# next try. The router keeps its own copy of the design between two routes of one
# session, and a route started again in the session that stopped kept violations among
# the copy's old shapes that no iteration moved (219 and 232 in R48's first round).
foreach pin_name $::env(UNROUTE_PINS) {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\[ [ \\] ]} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        utl::error FLW 12 "no routed net on $pin_name"
    }
    utl::report "Pin $pin_name without an access point: net [[$iterm getNet] getName] routed again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
}

proc route_details {} {
    detailed_route -output_drc $::env(DRC_REPORT) -verbose 1 \
        -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

route_details
# No ratio margin here: it applies to every net of the routed block, and on run R42 a
# margin of 30% added 704 diodes and a reroute with 22,663 violations.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    route_details
    incr round
}

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
global_connect

write_db $::env(OUT)
