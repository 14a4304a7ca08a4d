# Timing ECO on the routed database
# Environment: ODB, OUT, SDC, SLOW_LIBERTY, FAST_LIBERTY, SLOW_SPEF, FAST_SPEF, PLATFORM_DIR,
# FLOW_SCRIPTS, REPORTS
# OUT is the repaired and globally routed database; eco_route_driver.tcl routes it in
# detail in sessions of its own.

define_corners slow fast
foreach liberty $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $liberty
}
foreach liberty $::env(FAST_LIBERTY) {
    read_liberty -corner fast $liberty
}
read_db $::env(ODB)
set block [ord::get_db_block]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# Fillers out before any timing: removed later in the session, those that an earlier
# ECO round placed stopped the repair with EST-0104.
remove_fillers

# Parasitics
# The repair reads each corner's SPEF and estimates the nets it changes from placement.
# On the second round's database, estimates from the old global routes stopped the
# repair with RSZ-0074 (routes that miss the first round's diodes) and, once those
# nets were routed again, with EST-0104.
# The database's global routes are loaded first, for the incremental route after the
# repair: loaded once the repair's cells were in, they were routed again among
# overlapping cells and ended in congestion (GRT-0116 on R44).
source $::env(FLOW_SCRIPTS)/set_rc.tcl
source $::env(FLOW_SCRIPTS)/routed_settings.tcl
global_route
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# The port budgets follow the mean clock arrival at the registers, so the SDC is read
# once the wires are known.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Pins of every net before the repair
# A net is routed again when any of its pins differs afterwards: a new or removed
# connection, another master, or a cell that moved.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set pins_before [dict create]
set masters_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# The incremental route starts before the repair, so that the router takes in every net
# that the repair makes or changes; started after it, 43 new nets of R44 got no route.
global_route -start_incremental

# Drivers of nets over the slew limit on the extraction
# repair_design estimates the nets that it looks at from placement, so a net that
# routing took round a macro passes there (u_res_out/net11646 in R45: a buf_6 into
# 0.39 pF over a 600 um hop, 1.68 ns at its loads). Its buffer or inverter is sized up
# one step at a time while the extraction shows the net over the limit. Clock nets are
# left to the tree.
set sizes {buf {1 2 4 6 8 12 16} inv {1 2 4 6 8 12 16} clkbuf {1 2 4 8 16}}
set upsized 0
for {set round 1} {$round <= 4} {incr round} {
    tee -quiet -variable report {report_check_types -max_slew -violators}
    set drivers [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK"} {
            continue
        }
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set changed 0
    dict for {name inst} $drivers {
        if {![regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
            continue
        }
        set steps [dict get $sizes $family]
        set next [lindex $steps [expr {[lsearch -exact $steps $size] + 1}]]
        if {$next eq "" || [$inst isDoNotTouch]} {
            continue
        }
        replace_cell $name sky130_fd_sc_hd__${family}_$next
        utl::report "Slew on the extraction: $name ${family}_$size to ${family}_$next"
        incr changed
    }
    incr upsized $changed
    if {!$changed} {
        break
    }
}
utl::report "Sizing steps for slew on the extraction: $upsized"

# Loads split off nets that stay over the slew limit
# Where the driver is already at its largest size, or is not a buffer or inverter, the
# cause is the wire. In run R47 the global router took net12713 (a buf_16 into 26 slicer
# pins over 460 by 250 um) over 2.5 mm, 1 mm of it on met1 and 0.95 mm on met2, and
# u_eq_slicer/net14472 (a buf_16 into one pin 330 um away) over 2.4 mm, which left 1.88
# and 1.60 ns of slew at their far pins against 1.5 ns. The net's pins over the limit
# get a buf_8 of their own halfway between the driver and those pins' centre, so that
# each of the two nets is about half as long and routed again. Set at the pin nearest
# that point instead, the buffer of stream_word[17] stood at its loads, 1 mm from its
# MUX2_4, and its own input was over the limit (1.58 ns, R47 with that rule). A point
# on a macro moves to the nearest point 3 um outside it. The new buffers are held from
# the repair below, whose estimates could take them out again.
set split_buffers {}
tee -quiet -variable report {report_check_types -max_slew -violators}
set split_loads [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} {
        continue
    }
    set net [get_nets -quiet -of_objects $sta_pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    dict lappend split_loads [get_full_name $net] $pin
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name pins} $split_loads {
    set db_net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
        continue
    }
    # Pin centres, since a driver can be an SRAM
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {round(($dx + $sx / [llength $pins]) / 2)}]
    set y [expr {round(($dy + $sy / [llength $pins]) / 2)}]
    set margin [expr {3 * $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set moves [list [list [expr {[$box xMin] - $margin}] $y] [list [expr {[$box xMax] + $margin}] $y] \
            [list $x [expr {[$box yMin] - $margin}]] [list $x [expr {[$box yMax] + $margin}]]]
        set best ""
        foreach move $moves {
            lassign $move mx my
            set d [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $d < $best_d} {
                set best $move
                set best_d $d
            }
        }
        lassign $best x y
    }
    set core [$block getCoreArea]
    set x [expr {max([$core xMin] + $margin, min($x, [$core xMax] - $margin))}]
    set y [expr {max([$core yMin] + $margin, min($y, [$core yMax] - $margin))}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets $name] \
        -load_pins [get_pins $pins] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name slew_split -net_name slew_split_net]]
    $buffer setDoNotTouch 1
    lappend split_buffers $buffer
    utl::report [format "Slew on the extraction: %d pins of %s split off to %s at %.1f %.1f" \
        [llength $pins] $name [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
utl::report "Buffers that split loads for slew on the extraction: [llength $split_buffers]"

# Placement estimates for what the repair changes, the extraction for the rest
# Sized with the estimates in place, the repair stopped with EST-0104, so the sizing
# above reads the extraction alone and the estimates come after it.
estimate_parasitics -placement
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

repair_design -verbose
# Setup repair of endpoints that fail on the extraction alone, with no margin
# The repair times what it changes on placement estimates. With a margin of 0.02 ns, R48's
# first round sized u_eq_slicer/rebuffer13095 up (buf_2 to clkbuf_4) for an endpoint at
# +0.019 ns on the extraction, estimated at +0.084 ns after it; routed and extracted, the
# endpoint fell to -0.018 ns, since the net into that buffer is 0.5 pF of wire. The
# second round's repair of it then stopped with RSZ-0074 on the buffer's output net.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -verbose

# Hold repair gets a budget of 1% of the cells in buffers. A miss that comes from the
# tree (2.7 ns into the SRAM data inputs in run R39) is for the tree to fix, so it is
# reported rather than padded with hundreds of buffers.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -verbose
foreach buffer $split_buffers {
    $buffer setDoNotTouch 0
}

# On estimates for the changed nets; the Makefile times the result again once extracted
foreach corner {slow fast} {
    utl::report [format "After the repair at %s: setup %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
utl::report "Pins over the slew limit [sta::max_slew_violation_count],\
    over the capacitance limit [sta::max_capacitance_violation_count]"


# Legalize the new and resized cells alone
# Every other placed cell is locked, so that only what the repair changed can move.
set locked {}
set added 0
set resized 0
set spares_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
        if {[string match spare_* $name]} {
            incr spares_resized
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The flow's antenna repair after detailed routing puts diodes right beside tie cells,
# so a routed database already fails the padding check (u_rx/macro_184 in run R41).
# Legality is checked here without the padding, and eco_check.tcl holds the ECO to the
# tie cells' neighbours of the routed database.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_connect
utl::report "ECO cells added $added, resized $resized (spares $spares_resized), removed $removed"

# Wires of changed nets
# The resizer drops the wires of most nets it changes, and the rest are destroyed here.
# One pin of each changed net is connected again so that the incremental global route
# takes the net up, whether or not legalization moved its cells. The spares' tie nets
# are dont_touch, so that mark is lifted for the moment.
set changed_nets {}
set changed 0
set destroyed 0
set new_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
        continue
    }
    incr changed
    if {![dict exists $pins_before $name]} {
        incr new_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $net setDoNotTouch $held
    }
    lappend changed_nets $net
}
utl::report "ECO nets changed $changed (new $new_nets), wires destroyed $destroyed"

global_route -end_incremental

# The detailed router needs a guide for every net it routes.
set unguided 0
foreach net $changed_nets {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided} {
    utl::error FLW 10 "$unguided changed nets have no global route"
}

# Detailed routing follows in a session of its own (eco_route_driver.tcl), which reads
# the guides written here.
write_db $::env(OUT)
