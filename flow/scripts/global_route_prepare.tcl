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

# Wide rule on the clock trunks
# The global router does not hold clock nets to the -clock layers: in R44 it put the
# trunk clk_res_out_east_north_trunk2_in on 2,760 um of met1 and routed 2-pin trunks of
# 1 mm over 4 mm. A rule 1 um wide with 0.6 um spacing on met1 and met2 makes every
# tile there cost the trunk several tracks, so the router keeps it on met3 and met4.
# The rule only steers the global routes, and global_route_finish.tcl takes it off
# again, so the detailed router draws these nets at the default width in the guides.
# Leaf nets, which drive registers and macros, keep the default rule for pin access.
create_ndr -name clock_trunk \
    -width "met1:1.0 met2:1.0 met3:0.3 met4:0.3" \
    -spacing "met1:0.6 met2:0.6 met3:0.3 met4:0.3"
set ::clock_trunks {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {__s?e?df|__dlx} [$master getName]]} {
            set leaf 1
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {$leaf || [llength $xs] < 2} {
        continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= 150 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend ::clock_trunks [$net getName]
    }
}
utl::report "Clock trunks under the wide rule: [llength $::clock_trunks]"
