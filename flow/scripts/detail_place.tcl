# Before detailed placement

# Supplies of the buffers that repair added
global_connect

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so tie cells get a site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Nets named like a port
# When repair buffers the net of an output port, the port moves to the new net and the
# old name stays on the net inside, so a written netlist would join the two. Such a net
# is renamed. Run I2 had it on all nine scan outputs, and the netlist of chain 7 then had
# two drivers on scan_out[7], so the scan-shift simulation read nothing from it.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {![llength [$net getBTerms]] && [$block findBTerm $name] ne "NULL"} {
        regsub {^([^\[]+)} $name {\1_inner} inner
        $net rename $inner
        utl::report "Net $name renamed $inner, since port $name is on another net"
    }
}
