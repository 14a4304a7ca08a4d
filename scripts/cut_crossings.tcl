# Nets across cut lines through the macro array, against the tracks each cut leaves free
# Usage: ODB=db [ADJ="met1 met2 met3 met4 adjustments"] openroad -exit scripts/cut_crossings.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# Free length of a cut line, the core less the macros that it crosses
proc free_length {vertical position low high boxes} {
    set length [expr {$high - $low}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$vertical && $position > $x0 && $position < $x1} {
            set length [expr {$length - ($y1 - $y0)}]
        } elseif {!$vertical && $position > $y0 && $position < $y1} {
            set length [expr {$length - ($x1 - $x0)}]
        }
    }
    return $length
}

# Cut lines through the middle of each macro and 20 um past its far edge
set cut_x {}
set cut_y {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend cut_x [format %.0f [expr {($x0 + $x1) / 2}]] [format %.0f [expr {$x1 + 20}]]
    lappend cut_y [format %.0f [expr {($y0 + $y1) / 2}]] [format %.0f [expr {$y1 + 20}]]
}
set cut_x [lsort -real -unique $cut_x]
set cut_y [lsort -real -unique $cut_y]
foreach x $cut_x {
    set crossing_x($x) 0
}
foreach y $cut_y {
    set crossing_y($y) 0
}

# A net crosses a cut when its pins lie on both sides
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $points] < 2} {
        continue
    }
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    foreach x $cut_x {
        if {[lindex $xs 0] < $x && [lindex $xs end] > $x} {
            incr crossing_x($x)
        }
    }
    foreach y $cut_y {
        if {[lindex $ys 0] < $y && [lindex $ys end] > $y} {
            incr crossing_y($y)
        }
    }
}

# Tracks at the layer adjustments (the flow's by default): met1 and met3 across a
# vertical cut, met2 and met4 across a horizontal one
set adjustments {0.20 0.10 0.05 0.05}
if {[info exists ::env(ADJ)]} {
    set adjustments $::env(ADJ)
}
lassign $adjustments met1 met2 met3 met4
set horizontal_tracks [expr {(1 - $met1) / 0.34 + (1 - $met3) / 0.68}]
set vertical_tracks [expr {(1 - $met2) / 0.46 + (1 - $met4) / 0.92}]
puts "vertical cuts: x (um), nets, free length (um), tracks, nets per track"
foreach x $cut_x {
    set free [free_length 1 $x $core_y0 $core_y1 $boxes]
    set tracks [expr {$free * $horizontal_tracks}]
    puts [format "  %6s  %6d  %7.1f  %6.0f  %.2f" $x $crossing_x($x) $free $tracks [expr {$crossing_x($x) / $tracks}]]
}
puts "horizontal cuts: y (um), nets, free length (um), tracks, nets per track"
foreach y $cut_y {
    set free [free_length 0 $y $core_x0 $core_x1 $boxes]
    set tracks [expr {$free * $vertical_tracks}]
    puts [format "  %6s  %6d  %7.1f  %6.0f  %.2f" $y $crossing_y($y) $free $tracks [expr {$crossing_y($y) / $tracks}]]
}
