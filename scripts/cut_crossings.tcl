# Nets across cut lines through the macro array, against the tracks each cut leaves free
# Usage: ODB=db [ADJ="met1 met2 met3 met4 adjustments"] openroad -exit scripts/cut_crossings.tcl
# With a placed database it also lists the units behind the nets across each macro row and
# how each unit's cells lie over the bands between the rows.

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

# Unit of an instance, the first level of its name
proc unit_of {inst} {
    if {[regexp {^(u_[a-z0-9_]+?)[./\\]} [$inst getName] -> unit]} {
        return $unit
    }
    return top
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
    set units [lsort -unique [lmap iterm [$net getITerms] {unit_of [$iterm getInst]}]]
    foreach y $cut_y {
        if {[lindex $ys 0] < $y && [lindex $ys end] > $y} {
            incr crossing_y($y)
            foreach unit $units {
                incr unit_crossing($y,$unit)
            }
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

# Units behind the nets across each macro row, at the row's middle
# A net between two units counts for both.
set rows {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set middle [format %.0f [expr {($y0 + $y1) / 2}]]
    if {[lsearch $rows $middle] < 0} {
        lappend rows $middle
    }
}
foreach y [lsort -real -decreasing $rows] {
    set counts {}
    foreach key [array names unit_crossing $y,*] {
        lappend counts [list [lindex [split $key ,] 1] $unit_crossing($key)]
    }
    puts "units across the row at y = $y um: [join [lmap entry [lsort -integer -decreasing -index 1 $counts] {join $entry " "}] {, }]"
}

# Cell area of each unit by band: the strips and channels between the macro rows, and
# the gaps beside the macros within each row
set edges [list $core_y1]
foreach box [lsort -real -decreasing -index 3 $boxes] {
    lassign $box x0 y0 x1 y1
    if {$y1 < [lindex $edges end] - 1.0} {
        lappend edges $y1 $y0
    } else {
        lset edges end [expr {min([lindex $edges end], $y0)}]
    }
}
lappend edges $core_y0
set band_names {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    lappend band_names [expr {$index % 2 ? "row[expr {$index / 2 + 1}]" : "gap[expr {$index / 2 + 1}]"}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
        continue
    }
    lassign [$inst getLocation] x y
    set y [expr {$y / double($dbu)}]
    set band 0
    while {$band < [llength $edges] - 2 && $y < [lindex $edges [expr {$band + 1}]]} {
        incr band
    }
    set unit [unit_of $inst]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
    set band_area($unit,$band) [expr {[info exists band_area($unit,$band)] ? $band_area($unit,$band) + $area : $area}]
}
puts "cell area by band, north to south, % of the unit: unit, area (um2), [join $band_names { }]"
foreach unit [lsort [array names unit_area]] {
    if {$unit_area($unit) < 1000} {
        continue
    }
    set shares {}
    for {set band 0} {$band < [llength $band_names]} {incr band} {
        set area [expr {[info exists band_area($unit,$band)] ? $band_area($unit,$band) : 0}]
        lappend shares [format %3.0f [expr {100 * $area / $unit_area($unit)}]]
    }
    puts [format "  %-16s %7.0f  %s" $unit $unit_area($unit) [join $shares "  "]]
}
