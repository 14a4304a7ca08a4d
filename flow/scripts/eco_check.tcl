# Checks on the ECO's routed database
# Environment: ODB, REFERENCE_ODB, DRC_REPORT, ANTENNA_REPORT

read_db $::env(ODB)
set block [ord::get_db_block]
set failures {}

# Router's violations
# The detailed router writes its report even when it is empty, one "violation type"
# line for each violation left.
if {![file exists $::env(DRC_REPORT)]} {
    utl::error FLW 1 "no detailed routing report $::env(DRC_REPORT)"
}
set channel [open $::env(DRC_REPORT) r]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$drc_count} {
    lappend failures "$drc_count routing violations"
}

# Antennas
set antenna_count [check_antennas -report_file $::env(ANTENNA_REPORT)]
if {$antenna_count} {
    lappend failures "$antenna_count nets over the antenna ratio"
}

# Signal nets without wires
set unrouted 0
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] ni {POWER GROUND} && $pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    lappend failures "$unrouted signal nets without wires"
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# Fillers and supplies
set fillers 0
set unpowered 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        incr fillers
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
            break
        }
    }
}
if {!$fillers} {
    lappend failures "no filler cells"
}
if {$unpowered} {
    lappend failures "$unpowered cells with a supply pin unconnected"
}

# Cells against the routed database
# Only cells that the ECO added or resized may stand elsewhere. Fillers are placed anew.
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(REFERENCE_ODB)
set reference_block [[$reference getChip] getBlock]
set kept 0
set moved {}
set resized 0
set removed 0
foreach old [$reference_block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$old getMaster] getName]]} {
        continue
    }
    set new [$block findInst [$old getName]]
    if {$new eq "NULL"} {
        incr removed
    } elseif {[[$new getMaster] getName] ne [[$old getMaster] getName]} {
        incr resized
    } elseif {[$new getLocation] ne [$old getLocation] || [$new getOrient] ne [$old getOrient]} {
        lappend moved [$old getName]
    } else {
        incr kept
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]] &&
        [$reference_block findInst [$inst getName]] eq "NULL"} {
        incr added
    }
}
# Tie cells' neighbours
# A tie cell needs a free site on each side (npc.2). The routed database may already
# break that, so only a neighbour that the routed database did not have counts.
proc tie_neighbours {block} {
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    set pairs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            continue
        }
        set box [$inst getBBox]
        foreach other [dict get $rows [$box yMin]] {
            lassign $other x0 x1 name
            if {$name ne [$inst getName] && $x1 > [$box xMin] - $site && $x0 < [$box xMax] + $site} {
                lappend pairs "[$inst getName] $name"
            }
        }
    }
    return $pairs
}
set old_pairs [tie_neighbours $reference_block]
set new_pairs {}
foreach pair [tie_neighbours $block] {
    if {$pair ni $old_pairs} {
        lappend new_pairs $pair
    }
}
foreach pair [lrange $new_pairs 0 19] {
    utl::warn FLW 4 "tie cell [lindex $pair 0] has a new neighbour [lindex $pair 1]"
}
if {[llength $new_pairs]} {
    lappend failures "[llength $new_pairs] new neighbours beside tie cells"
}

foreach name [lrange $moved 0 19] {
    utl::warn FLW 3 "unchanged cell $name moved"
}
if {[llength $moved]} {
    lappend failures "[llength $moved] unchanged cells moved"
}

utl::report "ECO check: $drc_count routing violations, $antenna_count antenna nets,\
    $unrouted unrouted nets, $fillers fillers, $unpowered cells without supply"
utl::report "ECO cells: $added added, $resized resized, $removed removed,\
    [llength $moved] unchanged cells moved, $kept in place"
utl::report "Tie cells with a neighbour closer than a site: [llength $old_pairs] pairs before,\
    [llength $new_pairs] new"
if {[llength $failures]} {
    utl::error FLW 2 "ECO check failed: [join $failures {, }]"
}
