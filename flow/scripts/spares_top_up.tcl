# Missing spare types after detailed placement, square by square

source [file join [file dirname [info script]] spare_cells.tcl]

proc ::square_of {inst} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [expr {round(150.0 * [$block getDbUnitsPerMicron])}]
    lassign [centre $inst] x y
    return [list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]]
}

proc ::square_box {key} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [expr {round(150.0 * [$block getDbUnitsPerMicron])}]
    lassign $key column row
    set left [expr {[$core xMin] + $column * $step}]
    set bottom [expr {[$core yMin] + $row * $step}]
    return [list $left $bottom [expr {min($left + $step, [$core xMax])}] [expr {min($bottom + $step, [$core yMax])}]]
}

# Squares that hold logic but lack spare types, as {missing cells} {logic cells}
proc ::lacking_squares {} {
    set logic [dict create]
    set kinds [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_logic $inst] || ![$inst isPlaced]} {
            continue
        }
        set key [square_of $inst]
        if {[string match spare_* [$inst getName]]} {
            dict set kinds $key [spare_kind $inst] 1
        } else {
            dict lappend logic $key $inst
        }
    }
    set lacking [dict create]
    foreach key [lsort -dictionary [dict keys $logic]] {
        set missing {}
        foreach {kind cell} $::spare_kinds {
            if {![dict exists $kinds $key $kind]} {
                lappend missing $cell
            }
        }
        if {[llength $missing]} {
            dict set lacking $key [list $missing [dict get $logic $key]]
        }
    }
    return $lacking
}

# Occupied stretches of each row near the given squares, keyed by the row's bottom edge
# Blockages count as occupied whether soft or hard, so that no spare lands in a pocket
# that global placement was told to keep clear.
proc ::row_occupancy {keys {hard_only 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set margin [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach key $keys {
        lassign [square_box $key] left bottom right top
        lappend boxes [list [expr {$left - $margin}] $bottom [expr {$right + $margin}] $top]
    }
    set shapes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        if {$hard_only && [$inst getPlacementStatus] ni {FIXED LOCKED COVER FIRM} &&
            ![string match spare_* [$inst getName]]} {
            continue
        }
        lappend shapes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        lappend shapes [$blockage getBBox]
    }
    set occupied [dict create]
    foreach shape $shapes {
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} {
                continue
            }
            set first [expr {$y0 - (($y0 - [$core yMin]) % $row_height)}]
            for {set y $first} {$y < $y1} {incr y $row_height} {
                dict lappend occupied $y [list $x0 $x1]
            }
            break
        }
    }
    return $occupied
}

# Free site nearest to a point, with the cell's centre inside the square and a site
# left clear on each side for the tie cells' padding
proc ::free_spot {occupied key master x y} {
    set block [ord::get_db_block]
    lassign [square_box $key] left bottom right top
    set width [$master getWidth]
    set best ""
    set best_cost 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set centre_y [expr {($row_y + [$box yMax]) / 2}]
        if {$centre_y < $bottom || $centre_y >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set taken [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
        lappend taken [list [$box xMax] [$box xMax]]
        set start $origin
        foreach stretch $taken {
            if {$start >= [$box xMax]} {
                break
            }
            lassign $stretch x0 x1
            if {$x0 > $start} {
                set low [expr {max($start + $site, $left - $width / 2)}]
                set high [expr {min($x0, [$box xMax]) - $site - $width}]
                set high [expr {min($high, $right - 1 - $width / 2)}]
                set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
                set high [expr {$origin + (($high - $origin) / $site) * $site}]
                if {$low <= $high} {
                    set want [expr {$x - $width / 2}]
                    set spot [expr {$origin + ((min(max($want, $low), $high) - $origin) / $site) * $site}]
                    set spot [expr {max($spot, $low)}]
                    set cost [expr {abs($spot + $width / 2 - $x) + abs($centre_y - $y)}]
                    if {$best eq "" || $cost < $best_cost} {
                        set best [list $row $spot]
                        set best_cost $cost
                    }
                }
            }
            set start [expr {max($start, $x1)}]
        }
    }
    return $best
}

proc ::overlaps {inst others} {
    set box [$inst getBBox]
    foreach other $others {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
            [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            return 1
        }
    }
    return 0
}

# Free row length in a square, for the report when no spot is found
proc ::free_length {occupied key} {
    set block [ord::get_db_block]
    lassign [square_box $key] left bottom right top
    set free 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre_y < $bottom || $centre_y >= $top} {
            continue
        }
        set row_left [expr {max([$box xMin], $left)}]
        set row_right [expr {min([$box xMax], $right)}]
        if {$row_right <= $row_left} {
            continue
        }
        set free [expr {$free + $row_right - $row_left}]
        if {[dict exists $occupied [$box yMin]]} {
            foreach stretch [dict get $occupied [$box yMin]] {
                lassign $stretch x0 x1
                set free [expr {$free - max(0, min($x1, $row_right) - max($x0, $row_left))}]
            }
        }
    }
    return [expr {max($free, 0) / double([$block getDbUnitsPerMicron])}]
}

# New flop right after the nearest chained spare flop on the same clock net
# A spare flop's output feeds the chain only, so inserting after one leaves every
# functional net as it was. Inserted ahead of a working flop, the new flop would
# stretch that flop's output net to the spare's square and slow its real loads.
proc ::join_chain {flop clock} {
    lassign [centre $flop] x y
    set previous ""
    set best 0
    foreach iterm [$clock getITerms] {
        set inst [$iterm getInst]
        set scan_input [$inst findITerm SCD]
        if {$inst eq $flop || ![string match spare_* [$inst getName]] ||
            $scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
            continue
        }
        lassign [centre $inst] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$previous eq "" || $distance < $best} {
            set previous $inst
            set best $distance
        }
    }
    if {$previous eq ""} {
        utl::error FLW 953 "no chained spare flop on [$clock getName] for [$flop getName]"
    }
    set chain_net [[$previous findITerm Q] getNet]
    set link [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $link
        }
    }
    foreach bterm [$chain_net getBTerms] {
        $bterm disconnect
        $bterm connect $link
    }
    [$flop findITerm Q] connect $link
    [$flop findITerm SCD] connect $chain_net
    [$flop findITerm SCE] connect [[$previous findITerm SCE] getNet]
    return $previous
}

set block [ord::get_db_block]
set busy_clock [[[busy_clock_gate] findITerm GCLK] getNet]

# Top-up passes
# Legalization after a pass can push a neighbour into another square, so the squares
# are counted again, up to three times.
set pass 0
set lacking [lacking_squares]
while {[dict size $lacking] && [incr pass] <= 3} {
    set occupied [row_occupancy [dict keys $lacking]]
    set hard [row_occupancy [dict keys $lacking] 1]
    set forced {}
    set crowded {}
    set added 0
    foreach key [dict keys $lacking] {
        lassign [dict get $lacking $key] cells logic
        lassign [centroid $logic] x y
        set name spare_topup${pass}_[join $key _]
        set cluster [add_cluster $name $cells $x $y $busy_clock]

        # The top-up's cells stand apart on free sites, so its tie nets can be long
        # enough to need an antenna diode, which a dont_touch net refuses (ODB-0373 in
        # global routing). The nets are released and the cells stay dont_touch.
        foreach net [list [$block findNet ${name}_low] [$block findNet ${name}_high]] {
            $net setDoNotTouch 0
        }

        foreach inst $cluster {
            set master [$inst getMaster]
            set spot [free_spot $occupied $key $master $x $y]
            if {$spot ne ""} {
                lassign $spot row spot_x
                set row_y [[$row getBBox] yMin]
                $inst setOrient [$row getOrient]
                $inst setLocation $spot_x $row_y
                dict lappend occupied $row_y [list $spot_x [expr {$spot_x + [$master getWidth]}]]
            } elseif {[set spot [free_spot $hard $key $master $x $y]] ne ""} {
                # No free site in a full square (7,10 beside bank0 in R44), so the spare
                # is put over working cells and held there, and the legalizer moves
                # those cells aside.
                lassign $spot row spot_x
                set row_y [[$row getBBox] yMin]
                $inst setOrient [$row getOrient]
                $inst setLocation $spot_x $row_y
                dict lappend hard $row_y [list $spot_x [expr {$spot_x + [$master getWidth]}]]
                lappend forced $inst
                lappend crowded $key
                utl::report [format "square %s is full, %s placed over working cells" [join $key ,] [$inst getName]]
            } else {
                # Left to the legalizer, and the next pass counts the square again
                utl::warn FLW 954 [format "square %s has no free site for %s (%.1f um of free row, cell %.2f um)" \
                    [join $key ,] [$inst getName] [free_length $occupied $key] \
                    [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]]
            }
            if {[is_register $inst]} {
                set previous [join_chain $inst $busy_clock]
                utl::report "[$inst getName] in square [join $key ,], chained after [$previous getName]"
            }
            incr added
        }
        utl::report "Square [join $key ,] with [llength $logic] logic cells: added [join $cells {, }]"
    }
    join_spare_supplies

    # Legalize the new cells only
    # A full detailed_placement sets every cell back to its row's orientation and undoes
    # the flips of improve_placement and optimize_mirroring, so the placed cells are held
    # FIRM meanwhile.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set movable [string match spare_topup${pass}_* [$inst getName]]
        if {[lsearch -exact $forced $inst] >= 0} {
            set movable 0
        } elseif {![string match spare_* [$inst getName]] && [is_logic $inst] &&
                  ([lsearch -exact $crowded [square_of $inst]] >= 0 || [overlaps $inst $forced])} {
            set movable 1
        }
        if {!$movable} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    utl::report "Spare top-up pass $pass: $added cells in [dict size $lacking] squares"
    set lacking [lacking_squares]
}
foreach key [dict keys $lacking] {
    utl::warn FLW 955 "square [join $key ,] still lacks [join [lindex [dict get $lacking $key] 0] {, }]"
}

check_placement -verbose

# Spares held in their squares
# The tree stage's and global routing's legalization moved three spares of R45B across
# a square's edge (6,10, 7,10 and 8,2), so every spare is FIRM from here on and later
# legalization places other cells round it.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
