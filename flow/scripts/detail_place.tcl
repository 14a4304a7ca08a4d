# Before detailed placement

# Supplies of the buffers that repair added
global_connect

# conb_1 beside some cells (o21ai_0, and3_1) breaks npc.2, so tie cells get a site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffers on lines across macros
# Repair places a buffer on the straight line from a driver to its loads, and with a
# macro in between the wire on each side runs over the macro, which the router must then
# take round through full channels. Such buffers are taken out again, so that the router
# finds the net's own way round; the repair after the clock tree and after global
# routing buffers what then needs it.
set block [ord::get_db_block]
set ::macro_inner_boxes {}
set inset [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_inner_boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
}

proc ::crosses_macro {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    for {set step 1} {$step < 40} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / 40.0}]
        set y [expr {$y0 + ($y1 - $y0) * $step / 40.0}]
        foreach box $::macro_inner_boxes {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                return 1
            }
        }
    }
    return 0
}

set crossing_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {(^|/)(place|wire)[0-9]+$} [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            lassign [$other getAvgXY] found other_x other_y
            if {$found && [crosses_macro [list $x $y] [list $other_x $other_y]]} {
                lappend crossing_buffers [$inst getName]
                break
            }
        }
    }
}
set crossing_buffers [lsort -unique $crossing_buffers]
utl::report "Buffers on lines across macros removed: [llength $crossing_buffers]"
if {[llength $crossing_buffers]} {
    remove_buffers {*}$crossing_buffers
}

# Nets named like a port
# When repair buffers the net of an output port, the port moves to the new net and the
# old name stays on the net inside, so a written netlist would join the two. Such a net
# is renamed. Run I2 had it on all nine scan outputs, and the netlist of chain 7 then had
# two drivers on scan_out[7], so the scan-shift simulation read nothing from it.
foreach net [$block getNets] {
    set name [$net getName]
    if {![llength [$net getBTerms]] && [$block findBTerm $name] ne "NULL"} {
        regsub {^([^\[]+)} $name {\1_inner} inner
        $net rename $inner
        utl::report "Net $name renamed $inner, since port $name is on another net"
    }
}

# Pocket blockages
# The partial blockages beside the macros guide the global placer only. The legalizer
# would read them as blocked sites and find the taps there off their rows.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
