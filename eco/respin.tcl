# Spare cells, rewiring and routing for the respin's metal-only changes

source [file join $::env(FLOW_SCRIPTS) spare_cells.tcl]

set ::eco_nets [dict create]
set ::eco_used {}

proc ::location {inst} {
    lassign [centre $inst] x y
    return [list $x $y]
}

proc ::distance {inst x y} {
    lassign [centre $inst] cx cy
    return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# Tie cell driving a net, or ""
proc ::tie_cell {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set driver [net_driver $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        return [$driver getInst]
    }
    return ""
}

proc ::signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

proc ::output_iterm {inst} {
    return [lindex [signal_iterms $inst out] 0]
}

# Unused spare: its logic inputs still on a tie net and, for a gate, its output free.
# A spare flop keeps its clock and scan pins, and its Q feeds the chain.
proc ::free_spare {inst} {
    if {![string match spare_* [$inst getName]] || [lsearch -exact $::eco_used $inst] >= 0} {
        return 0
    }
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        return 0
    }
    foreach iterm [signal_iterms $inst in] {
        if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} {
            continue
        }
        if {[tie_cell [$iterm getNet]] eq ""} {
            return 0
        }
    }
    if {![is_register $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
        return 0
    }
    return 1
}

# Nearest free spare whose cell matches one of the patterns
proc ::take_spare {patterns x y {accept ""}} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                set match 1
            }
        }
        if {!$match || ![free_spare $inst]} {
            continue
        }
        if {$accept ne "" && ![{*}$accept $inst]} {
            continue
        }
        set d [distance $inst $x $y]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        utl::error FLW 960 "no free spare of type $patterns"
    }
    lappend ::eco_used $best
    utl::report [format "Spare %s (%s) at %.1f um" [$best getName] [[$best getMaster] getName] \
        [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
    return $best
}

# High tie of a spare's own cluster
proc ::tie_high {inst} {
    foreach iterm [signal_iterms $inst in] {
        set tie [tie_cell [$iterm getNet]]
        if {$tie ne ""} {
            set net [[$tie findITerm HI] getNet]
            if {$net ne "NULL"} {
                return $net
            }
        }
    }
    utl::error FLW 961 "no high tie beside [$inst getName]"
}

proc ::touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_nets [$net getName] $net
    }
}

# Pin onto another net
# Spare gates and tie nets are dont_touch, which connect refuses, so the mark is lifted
# for the moment.
proc ::rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    touch $old
    touch $net
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held_old 0
    if {$old ne "NULL"} {
        set held_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
    }
    set held_new [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_new
    if {$old ne "NULL"} {
        $old setDoNotTouch $held_old
    }
    $inst setDoNotTouch $held_inst
}

proc ::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 962 "[$inst getName] has no pin $pin"
    }
    rewire $iterm $net
}

proc ::new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 963 "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}

# Gate's output onto a new net
proc ::drive {inst name} {
    set net [new_net $name]
    connect $inst [[[output_iterm $inst] getMTerm] getName] $net
    return $net
}

proc ::find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 964 "no net $name in the base"
    }
    return $net
}

proc ::input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc ::net_centre {net} {
    set insts {}
    foreach iterm [$net getITerms] {
        lappend insts [$iterm getInst]
    }
    return [centroid $insts]
}

# Register behind an output port, through its buffers
proc ::port_register {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 965 "no port $port"
    }
    set net [$bterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            utl::error FLW 966 "no register behind port $port"
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Wires of the changed nets, incremental global route, detailed route and antennas
# The router can stop with DRT-1231 on a pin without an access point, on a net that the
# change did not touch. The wire of that pin's net is destroyed and the route run again.
# Every li1-to-met1 via lands inside its pin's li1, as in the base, so that the li1 mask
# stays as it is wherever a wire is taken up, moved or added.
proc ::route_details {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -variable output [list detailed_route -output_drc $drc_report -verbose 1 \
            -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)]} message]} {
            return
        }
        if {$attempt > 10 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
            error $message
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            error $message
        }
        utl::warn FLW 967 "no access point on $pin_name, net [[$iterm getNet] getName] routed again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
}

proc ::finish_eco {} {
    set destroyed 0
    foreach net [dict values $::eco_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    utl::report "Nets changed [dict size $::eco_nets], wires destroyed $destroyed"
    global_route -end_incremental

    set unguided 0
    foreach net [dict values $::eco_nets] {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    if {$unguided} {
        utl::error FLW 968 "$unguided changed nets have no global route"
    }

    # Antennas by metal alone
    # No diode may be added, so jumpers to a higher layer go into the global routes of the
    # changed nets before detailed routing. A jumper put in after detailed routing changes
    # nothing, since the router keeps the wires it has (4 nets in the first run of
    # change two), so a net that still breaks the rule loses its wires and is routed
    # again the same way.
    repair_antennas -jumper_only
    route_details $::env(DRC_REPORT)
    # The router also moves untouched neighbours (two nets in the second build of change
    # one), so every net in the report is taken, not only the changed ones.
    set report [file rootname $::env(DRC_REPORT)]_antennas.txt
    for {set round 1} {[check_antennas -report_file $report] && $round <= 3} {incr round} {
        set violating {}
        set channel [open $report r]
        foreach name [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
            if {![string match "Net: *" $name]} {
                lappend violating [[ord::get_db_block] findNet $name]
            }
        }
        close $channel
        utl::report "Antenna round $round: [llength $violating] nets over the ratio"
        if {![llength $violating]} {
            break
        }
        global_route -start_incremental
        foreach net $violating {
            touch $net
            odb::dbWire_destroy [$net getWire]
            set iterm [lindex [$net getITerms] 0]
            set inst [$iterm getInst]
            set held [$net isDoNotTouch]
            set held_inst [$inst isDoNotTouch]
            $net setDoNotTouch 0
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $held_inst
            $net setDoNotTouch $held
        }
        global_route -end_incremental
        repair_antennas -jumper_only
        route_details $::env(DRC_REPORT)
    }

    write_db $::env(OUT)
    if {[info exists ::env(DEF)]} {
        write_def $::env(DEF)
    }
}
