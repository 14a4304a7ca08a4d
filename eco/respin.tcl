# Spare cells, rewiring and routing for the respin's metal-only changes

source [file join $::env(FLOW_SCRIPTS) spare_cells.tcl]

set ::eco_nets [dict create]
set ::eco_used {}
# Nets of the base and the pins that the change takes off them, and the nets that the
# change makes
set ::cuts [dict create]
set ::new_nets [dict create]
# Pins that the change joins to a net
set ::joined {}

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

# Drive limits at the slow corner, from the cell Liberty (LIBERTY, its first file)
proc ::liberty_cell {master} {
    if {[info exists ::liberty_cells($master)]} {
        return $::liberty_cells($master)
    }
    if {![info exists ::liberty_text]} {
        set channel [open [lindex $::env(LIBERTY) 0] r]
        set ::liberty_text [read $channel]
        close $channel
    }
    set start [string first "cell (\"$master\")" $::liberty_text]
    if {$start < 0} {
        utl::error FLW 983 "no cell $master in [lindex $::env(LIBERTY) 0]"
    }
    set end [string first "\n    cell (" $::liberty_text [expr {$start + 1}]]
    set text [string range $::liberty_text $start [expr {$end < 0 ? "end" : $end}]]
    set values [dict create]
    if {![regexp {max_capacitance : ([0-9.eE+-]+)} $text -> limit]} {
        utl::error FLW 984 "$master has no max_capacitance"
    }
    dict set values limit [expr {$limit * 1000.0}]
    set at 0
    while {[regexp -start $at -indices {\n        pin \("(\w+)"\) \{} $text whole name]} {
        set pin [string range $text {*}$name]
        set at [lindex $whole 1]
        if {[regexp -start $at {\n            capacitance : ([0-9.eE+-]+)} $text -> capacitance]} {
            dict set values $pin [expr {$capacitance * 1000.0}]
        }
    }
    set ::liberty_cells($master) $values
    return $values
}

# Limit of an instance's output, and the load of one of its pins, in fF
proc ::drive_limit {inst} {
    return [dict get [liberty_cell [[$inst getMaster] getName]] limit]
}

proc ::pin_load {iterm} {
    set values [liberty_cell [[[$iterm getInst] getMaster] getName]]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $values $pin]} {
        utl::error FLW 985 "no capacitance for [$iterm getName] in the Liberty"
    }
    return [dict get $values $pin]
}

# Repeaters
# A long net is planned from each driver's max_capacitance at the slow corner and the
# wire capacitance that sign-off's extraction gave the respin's long nets, 0.20 to
# 0.24 fF/um on variant one of R46. Each segment may take 80% of its driver's limit.
# No diode may be added, so a segment is also kept short enough for the antenna rule.
# The router runs long segments on met3 and met4, and where met3 reaches a small gate
# before a met4 run joins the driver, met3's side-area ratio of 400 binds. On R46 that
# gave 514 over 133 um onto a MUX2's A0 (1.51 fF) and 631 over 268 um onto a buf_1
# (2.06 fF), that is about 5.8 per um per fF of the gate's input. A segment into a
# repeater is held to 55 um per fF of its inputs, and every segment to 300 um. A MUX2
# repeater takes the net on A0 and A1 together, which doubles its gate. The last
# segment ends on the change's own gate, which is given. On variant one those reach
# up to 223 um onto an o21a input (2.4 fF) and routed within the ratio, though part
# 1's guard only in the second routing session.
set ::wire_load 0.22
set ::load_share 0.8
set ::segment_length 300.0
set ::antenna_length 55.0

proc ::segment_limit {input_load} {
    return [expr {min($::segment_length, $::antenna_length * $input_load)}]
}

proc ::microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Pin loads and wire estimate of a driver's loads, by half perimeter
proc ::loads_of {inst loads} {
    set total 0.0
    lassign [location $inst] x1 y1
    set x2 $x1
    set y2 $y1
    foreach iterm $loads {
        set total [expr {$total + [pin_load $iterm]}]
        lassign [location [$iterm getInst]] x y
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]
        set y2 [expr {max($y2, $y)}]
    }
    return [expr {$total + [microns [expr {$x2 - $x1 + $y2 - $y1}]] * $::wire_load}]
}

proc ::repeater_inputs {inst} {
    return [expr {[string match *mux2* [[$inst getMaster] getName]] ? {A0 A1} : {A}}]
}

proc ::repeater_load {inst} {
    set total 0.0
    foreach pin [repeater_inputs $inst] {
        set total [expr {$total + [pin_load [$inst findITerm $pin]]}]
    }
    return $total
}

# Net carried to a load of pin_load fF at x y, through spare repeaters where its driver
# cannot reach: a buffer, an XOR2 with B tied low or a MUX2 with S tied low. Each hop
# goes to the free repeater within its driver's share and the segment length that lies
# nearest the load. If there is none, the hop goes to the one that exceeds them least,
# or the net runs straight on if that exceeds them less. The driver's own loads move
# behind a repeater when they are what keeps the driver over (part 3's lowest bit, an
# o21ai_0, R46). Returns the net at the far end.
proc ::repeat_to {net x y load name} {
    set inst [[net_driver $net] getInst]
    set loads [input_loads $net]
    for {set hop 1} {1} {incr hop} {
        if {$hop > 20} {
            utl::error FLW 988 "[$net getName]: no chain of 20 repeaters reaches its load"
        }
        set limit [expr {[drive_limit $inst] * $::load_share}]
        set base [loads_of $inst $loads]
        set reach [microns [distance $inst $x $y]]
        set straight [expr {max(($base + $reach * $::wire_load + $load) / $limit, $reach / $::segment_length)}]
        if {$straight <= 1.0} {
            return $net
        }
        set best ""
        set least ""
        foreach candidate [[ord::get_db_block] getInsts] {
            set cell [string map {sky130_fd_sc_hd__ ""} [[$candidate getMaster] getName]]
            if {![string match buf_* $cell] && ![string match xor2_* $cell] && ![string match mux2_* $cell]} {
                continue
            }
            if {![free_spare $candidate]} {
                continue
            }
            set left [microns [distance $candidate $x $y]]
            if {$left >= $reach} {
                continue
            }
            set input [repeater_load $candidate]
            set length [microns [distance $candidate {*}[location $inst]]]
            set hop_load [expr {$length * $::wire_load + $input}]
            set over [expr {max(($base + $hop_load) / $limit, $length / [segment_limit $input])}]
            if {$over <= 1.0 && ($best eq "" || $left < $best_left)} {
                set best $candidate
                set best_left $left
            }
            # Without the driver's own loads, when they are few
            if {[llength $loads] && [llength $loads] <= 2} {
                set over [expr {min($over, max($hop_load / $limit, $length / [segment_limit $input]))}]
            }
            if {$least eq "" || $over < $least_over} {
                set least $candidate
                set least_over $over
            }
        }
        set moved {}
        if {$best eq ""} {
            if {$least eq "" || $straight <= $least_over} {
                utl::warn FLW 987 [format "%s: runs straight %.0f um to its load, %.2f of its limits" \
                    [$net getName] $reach $straight]
                return $net
            }
            set best $least
            set length [microns [distance $best {*}[location $inst]]]
            set hop_load [expr {$length * $::wire_load + [repeater_load $best]}]
            if {$base + $hop_load > $limit && [llength $loads] <= 2} {
                set moved $loads
            }
            utl::warn FLW 987 [format "%s: repeater %s %.0f um away, %.2f of its limits" \
                [$net getName] [$best getName] $length $least_over]
        }
        lappend ::eco_used $best
        foreach pin [repeater_inputs $best] {
            connect $best $pin $net
        }
        set net [drive $best ${name}_$hop]
        foreach iterm $moved {
            rewire $iterm $net
        }
        utl::report [format "Repeater %s (%s) on hop %d, %.1f um from %s, %d loads moved" [$best getName] \
            [[$best getMaster] getName] $hop [microns [distance $best {*}[location $inst]]] [$inst getName] \
            [llength $moved]]
        set inst $best
        set loads $moved
    }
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
    if {$old ne "NULL"} {
        dict lappend ::cuts [$old getName] $iterm
    }
    touch $net
    lappend ::joined $iterm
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
    dict set ::new_nets $name 1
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

# Nets outside the change held as fixed shapes, in the routing session
# The detailed router repairs every violation that it finds near its work and takes up
# untouched neighbours to do it (two base nets on R45B's variant one, one of them then
# 974.6 over the antenna ratio, and thousands of violations on variant two). A special
# net is fixed for the router. So every routed signal net that the change does not
# touch becomes special for the rest of the session, with a copy of its wire's shapes
# as special wires. The detailed router takes up the own wires of special nets when it
# writes its result (all 51,621 held nets, variant one on R46), so the nets are never
# released: only the changed nets' wires leave the session.
proc ::hold_nets {patches} {
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set held 0
    set shapes 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $::eco_nets [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWirePathItr_begin $itr [$net getWire]
        while {[odb::dbWirePathItr_getNextPath $itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point x] [$point y] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
                incr shapes
            }
        }
        # The router reads every net's global route and stops (DRT-0218) on a special
        # net that has one.
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        $net setSpecial
        incr held
    }
    utl::report "Nets held $held, shapes $shapes"
}

# Held net routed again whole
proc ::release_net {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    touch $net
}

# Nets of the base that only lose pins keep their wires, less the stubs to those pins
# Such a net is held in the routing session like every untouched net. The li1-to-met1
# via on each pin taken off the net goes, and then each wire shape or via that is left
# joined to at most one other, none of them on a pin of the net, until none is. The
# net's wire is then written again from the shapes that are left, each as a path of its
# own.

# Boxes of a via placed at x y, as {layer x1 y1 x2 y2}
proc ::via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

# Shapes of a net's wire: {rect LAYER x1 y1 x2 y2} or {via VIA x y BOXES}
proc ::wire_items {net} {
    set items {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    utl::error FLW 978 "[$net getName] has a block via, which the stub cut does not handle"
                }
                set point [odb::dbWirePathShape_point_get $path_shape]
                lappend items [list via $via [$point x] [$point y] [via_boxes $via [$point x] [$point y]]]
            } else {
                lappend items [list rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $items
}

proc ::item_boxes {item} {
    if {[lindex $item 0] eq "via"} {
        return [lindex $item 4]
    }
    return [list [lrange $item 1 5]]
}

proc ::boxes_touch {a b} {
    foreach p $a {
        lassign $p layer ax1 ay1 ax2 ay2
        foreach q $b {
            lassign $q other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                return 1
            }
        }
    }
    return 0
}

# Pin's shapes as {layer x1 y1 x2 y2}
proc ::pin_boxes {iterm} {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# Net's wire written from shapes as wire_items gives them, each as a path of its own:
# a rectangle one layer width across as a segment, any other as a patch on a point.
proc ::write_wire {net items} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireEncoder_begin $encoder $wire
    set tech [ord::get_db_tech]
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            if {[string match _*_p_odb__dbTechVia $via]} {
                set via_object $via
            } else {
                set via_object [$tech findVia $via]
                if {$via_object eq "NULL"} {
                    utl::error FLW 972 "no via $via in the technology"
                }
            }
            odb::dbWireEncoder_newPath $encoder [$via_object getBottomLayer] ROUTED
            odb::dbWireEncoder_addPoint $encoder $x $y
            odb::dbWireEncoder_addTechVia $encoder $via_object
            continue
        }
        lassign $item kind layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        set width [$layer getWidth]
        set half [expr {$width / 2}]
        odb::dbWireEncoder_newPath $encoder $layer ROUTED
        if {$y2 - $y1 == $width && $x2 - $x1 > $width} {
            set y [expr {($y1 + $y2) / 2}]
            odb::dbWireEncoder_addPoint $encoder [expr {$x1 + $half}] $y
            odb::dbWireEncoder_addPoint $encoder [expr {$x2 - $half}] $y
        } elseif {$x2 - $x1 == $width && $y2 - $y1 > $width} {
            set x [expr {($x1 + $x2) / 2}]
            odb::dbWireEncoder_addPoint $encoder $x [expr {$y1 + $half}]
            odb::dbWireEncoder_addPoint $encoder $x [expr {$y2 - $half}]
        } else {
            odb::dbWireEncoder_addPoint $encoder $x1 $y1
            odb::dbWireEncoder_addRect $encoder 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
        }
    }
    odb::dbWireEncoder_end $encoder
}

# Shapes of a wire with via names in place of objects, to pass between sessions
proc ::named_items {items} {
    set named {}
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            lappend named [list via [$via getName] $x $y]
        } else {
            lappend named $item
        }
    }
    return $named
}

proc ::cut_stubs {net lost} {
    set items [wire_items $net]
    set count [llength $items]
    set boxes {}
    foreach item $items {
        lappend boxes [item_boxes $item]
    }
    # Shapes on a pin that the net keeps, and those on a pin taken off it
    # Pins that the change joins to the net have no wire yet.
    set kept_pins {}
    foreach iterm [$net getITerms] {
        if {$iterm ni $::joined} {
            lappend kept_pins [pin_boxes $iterm]
        }
    }
    set anchored {}
    set removed {}
    foreach iterm $lost {
        set on_pin 0
        set lost_boxes [pin_boxes $iterm]
        for {set i 0} {$i < $count} {incr i} {
            if {[boxes_touch [lindex $boxes $i] $lost_boxes]} {
                lappend removed $i
                set on_pin 1
            }
        }
        if {!$on_pin} {
            utl::error FLW 970 "[$net getName]: no wire on [$iterm getName], which the change takes off it"
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        foreach pin $kept_pins {
            if {[boxes_touch [lindex $boxes $i] $pin]} {
                if {$i in $removed} {
                    utl::error FLW 976 "[$net getName]: one wire shape on a pin taken off and on one kept"
                }
                lappend anchored $i
            }
        }
    }
    set neighbours [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict set neighbours $i {}
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
                dict lappend neighbours $i $j
                dict lappend neighbours $j $i
            }
        }
    }
    # Stubs, from the vias taken out
    set gone [dict create]
    set queue {}
    foreach i $removed {
        dict set gone $i 1
        lappend queue {*}[dict get $neighbours $i]
    }
    while {[llength $queue]} {
        set i [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $gone $i] || $i in $anchored} {
            continue
        }
        # A patch hangs on this shape alone and goes with it
        set others {}
        set hanging {}
        foreach j [dict get $neighbours $i] {
            if {[dict exists $gone $j]} {
                continue
            }
            set alive 0
            foreach k [dict get $neighbours $j] {
                if {$k != $i && ![dict exists $gone $k]} {
                    set alive 1
                }
            }
            if {$alive || $j in $anchored} {
                lappend others $j
            } else {
                lappend hanging $j
            }
        }
        if {[llength $others] <= 1} {
            dict set gone $i 1
            foreach j $hanging {
                dict set gone $j 1
            }
            lappend queue {*}$others
        }
    }

    # The shapes left must still join every pin that the net keeps, or the net is
    # routed again whole. A net that keeps one pin alone, its driver, keeps no wire;
    # any pins that it gains are routed as for a new net.
    set left {}
    for {set i 0} {$i < $count} {incr i} {
        if {![dict exists $gone $i] && [llength $kept_pins] > 1} {
            lappend left $i
        }
    }
    # No met1 may stay over a pin taken off the net
    # A tie net's met1 often runs on over a spare's input, or turns on it, to reach the
    # next spare, so that more than the via lies on the pin (spare_9_8_low over
    # spare_9_8_20_buf_1/A, variant one on R46). Held, that metal covers the only place
    # for the via of the pin's new net, which must land inside the pin's li1, and the
    # router shorts to it or does not reach the pin (DRT-0206). Such a net is routed
    # again whole.
    set margin [[[ord::get_db_tech] findLayer met1] getSpacing]
    foreach iterm $lost {
        foreach pin [pin_boxes $iterm] {
            lassign $pin layer x1 y1 x2 y2
            set area [list met1 [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
            foreach i $left {
                if {[boxes_touch [lindex $boxes $i] [list $area]]} {
                    utl::warn FLW 982 "[$net getName]: its met1 stays over [$iterm getName], which it loses; routed again whole"
                    return 0
                }
            }
        }
    }
    # The router may join two pieces of a wire through a pin's own li1, so a pin that
    # the net keeps joins every shape on it.
    if {[llength $kept_pins] > 1} {
        set on_pin [dict create]
        foreach i $left {
            dict set on_pin $i {}
        }
        foreach pin $kept_pins {
            set shapes {}
            foreach i $left {
                if {[boxes_touch [lindex $boxes $i] $pin]} {
                    lappend shapes $i
                }
            }
            foreach i $shapes {
                dict lappend on_pin $i {*}$shapes
            }
        }
        set reached [dict create]
        set queue [lrange $left 0 0]
        while {[llength $queue]} {
            set i [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $reached $i]} {
                continue
            }
            dict set reached $i 1
            foreach j [concat [dict get $neighbours $i] [dict get $on_pin $i]] {
                if {![dict exists $gone $j]} {
                    lappend queue $j
                }
            }
        }
        foreach pin $kept_pins {
            set joined 0
            foreach i [dict keys $reached] {
                if {[boxes_touch [lindex $boxes $i] $pin]} {
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                utl::warn FLW 977 "[$net getName]: its wire less the stubs no longer joins its pins; routed again whole"
                return 0
            }
        }
    }

    # The wire written again from the shapes that are left
    set kept {}
    foreach i $left {
        lappend kept [lindex $items $i]
    }
    if {[llength $kept]} {
        write_wire $net $kept
    } else {
        odb::dbWire_destroy [$net getWire]
    }

    # The written wire must hold exactly the shapes that were kept
    set written {}
    if {[$net getWire] ne "NULL"} {
        set written [lsort [wire_items $net]]
    }
    if {$written ne [lsort $kept]} {
        utl::error FLW 971 "[$net getName]: the wire written again differs from the shapes kept"
    }
    utl::report "Net [$net getName]: [llength $lost] pins taken off, [expr {$count - [llength $kept]}] of $count shapes cut"
    return 1
}

# Patches of every net in a DEF, as {rect LAYER x1 y1 x2 y2}
# The wire's path iterator leaves out the router's patches (the RECT entries of its
# DEF, most of them for met3's minimum area), so they are read from the DEF.
proc ::def_patches {file} {
    set patches [dict create]
    set channel [open $file r]
    set in_nets 0
    set name ""
    while {[gets $channel line] >= 0} {
        if {[string match "NETS *" $line]} {
            set in_nets 1
            continue
        }
        if {!$in_nets} {
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        regexp {^\s*- (\S+)} $line -> name
        if {[regexp {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                $line -> layer x y x1 y1 x2 y2]} {
            dict lappend patches $name [list rect $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    close $channel
    if {!$in_nets} {
        utl::error FLW 989 "no NETS section in $file"
    }
    return $patches
}

# Net by the name that the router prints, with or without its escapes
proc ::report_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ ""} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    utl::error FLW 980 "no net $name, which the router names"
}

# Nets of the base whose met1 lies within a spacing of a pin
proc ::nets_over_pins {iterms} {
    set block [ord::get_db_block]
    set margin [[[ord::get_db_tech] findLayer met1] getSpacing]
    set pins {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set found {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set over 0
        odb::dbWirePathItr_begin $itr $wire
        while {!$over && [odb::dbWirePathItr_getNextPath $itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    continue
                }
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                foreach pin $pins {
                    lassign $pin px1 py1 px2 py2
                    if {$x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2 \
                            && [[$shape getTechLayer] getName] eq "met1"} {
                        set over 1
                        break
                    }
                }
                if {$over} {
                    break
                }
            }
        }
        if {$over} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Global routes of the changed nets, in the routing session
# The global router routes the changed nets alone and counts the held wires as
# obstacles. No diode may be added, so jumpers to a higher layer go into the global
# routes before detailed routing. The global router underrates what the detailed router
# builds, so it looks for them with a margin of 60%. Without the margin it found no
# violation on variant one (R46), where the detailed route then left part 1's guard at
# 575 against met3's 400, with 85 um of met3 on the gate before the met4 run. With it,
# it finds 3 nets there and 8 on variant two, and puts in jumpers where it can (on 2
# nets of variant two). Part 1's guard came under the ratio only in the second routing
# session, routed with its neighbour u_fft_butterfly/_00038_.
# Where the held wires leave a changed net no room, the global route ends with overflow
# (GRT-0116, then DRT-0352 in the detailed router: one gcell of spare_11_7_low on variant
# two of R46). The held nets over each such gcell and its neighbours are then taken up
# and routed with the changed nets, and the global route runs again.
proc ::route_globally {} {
    set report [file rootname $::env(DRC_REPORT)]_congestion.rpt
    for {set round 1} {$round <= 3} {incr round} {
        file delete -force $report
        global_route -allow_congestion -congestion_report_file $report
        set boxes {}
        if {[file exists $report]} {
            set channel [open $report r]
            foreach {all x1 y1 x2 y2} [regexp -all -inline \
                    {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $channel]] {
                # with the gcells around it, whose edges it shares
                lappend boxes [list [expr {round($x1 * 1000) - 7000}] [expr {round($y1 * 1000) - 7000}] \
                    [expr {round($x2 * 1000) + 7000}] [expr {round($y2 * 1000) + 7000}]]
            }
            close $channel
        }
        if {![llength $boxes]} {
            repair_antennas -jumper_only -ratio_margin 60
            return
        }
        set released {}
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            set over 0
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    foreach area $boxes {
                        lassign $area x1 y1 x2 y2
                        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                            set over 1
                        }
                    }
                }
            }
            if {$over} {
                lappend released [$net getName]
                release_net $net
            }
        }
        if {![llength $released]} {
            utl::error FLW 991 "global route overflow with no held net to take up ($report)"
        }
        utl::report "Global route overflow in [llength $boxes] gcells, held nets routed again: [join $released {, }]"
    }
    utl::error FLW 992 "global route overflow left after three rounds ($report)"
}

# Detailed route of the changed nets, with every other net held
# The router can stop with DRT-1231 on a pin without an access point, on a net that the
# change did not touch. That net's wire is then taken up, it joins the changed nets and
# the route runs again. Every li1-to-met1 via lands inside its pin's li1, as in the
# base, so that the li1 mask stays as it is wherever a wire is taken up, moved or added.
# Eight access points a pin, more than the router's default, give a pin among held
# wires more places for its via.
set ::min_access_points 8
# Stopped at the twelfth iteration, variant one on R46 kept two violations after four
# routing sessions; with more it routed clean in two, where the fourteenth iteration
# cleared the last one. Variant two kept 32 to 38 from its twentieth iteration to its
# 64th, which took 45 minutes, and the nets in them are routed in the next session.
set ::end_iteration 24

proc ::route_held {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {tee -variable output [list detailed_route -output_drc $drc_report -verbose 1 \
            -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) \
            -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) -min_access_points $::min_access_points \
            -droute_end_iter $::end_iteration]} message]
        if {!$failed} {
            return
        }
        if {$attempt > 10 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
            error $message
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error $message
        }
        utl::warn FLW 967 "no access point on $pin_name, net [[$iterm getNet] getName] routed again"
        release_net [$iterm getNet]
        route_globally
    }
}

proc ::finish_eco {} {
    set block [ord::get_db_block]
    dict for {name lost} $::cuts {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" && ![dict exists $::eco_nets $name] && ![cut_stubs $net $lost]} {
            odb::dbWire_destroy [$net getWire]
            touch $net
        }
    }
    # Nets of the base that gain pins are routed again whole
    # If the router does not reach a pin of such a net, the net keeps its wire instead
    # and is held, and its new pins are routed as a branch (eco/route_changed.tcl) whose
    # wire joins the net's here (the reset net that change two joins, whose driver the
    # router left unconnected when the net was routed whole, R46). Ports drawn over the
    # held wire as branch ends were not reached (DRT-0206, both variants on R45B and on
    # R46), whereas the same pins routed clean with the whole net (variant one on R46).
    set gains [dict create]
    foreach net [dict values $::eco_nets] {
        set name [$net getName]
        if {[$net getWire] eq "NULL" || [dict exists $::new_nets $name]} {
            continue
        }
        if {![dict exists $::cuts $name]} {
            set pins {}
            foreach iterm $::joined {
                if {[$iterm getNet] eq $net} {
                    lappend pins [$iterm getName]
                }
            }
            dict set gains $name [list $pins [wire_items $net]]
        }
        odb::dbWire_destroy [$net getWire]
    }
    utl::report "Nets changed [dict size $::eco_nets]: [dict size $::new_nets] new"
    # The change session makes no global route. The incremental one took up the wires
    # of nets that no change touches (a clock net and nets of u_power_acc on variant two
    # of R46), which the routing session then routed again among held nets, and that
    # session makes a global route of its own.

    # Routing in a session of its own
    # With the other nets held in this session's database, the detailed router crashed
    # while it wrote the access points back (dbITerm::setAccessPoint, variant one on
    # R45B). So the changed design goes out as DEF, eco/route_changed.tcl routes the
    # changed nets there with every other net held, and their wires come back here.
    # A held net can stand where the router must go: over the only place for a pin's
    # via (five shorts on met1 at two pins of new nets, variant one on R45B), or near a
    # driver that the router cannot reach again (DRT-0206 on the reset net that change
    # two joins). Such nets, those that the router's report names beside a changed net
    # and those with met1 over the pin that it could not reach, join the routed nets,
    # and the routing session runs again, at most four times.
    set scratch [file rootname $::env(OUT)]_scratch
    set routed [dict keys $::eco_nets]
    set last_session 0
    set branches {}
    write_def $scratch.def
    for {set attempt 1} {1} {incr attempt} {
        set channel [open $scratch.nets w]
        puts $channel [join $routed "\n"]
        close $channel
        set channel [open $scratch.branches w]
        puts $channel $branches
        close $channel
        set log ${scratch}_$attempt.log
        file delete -force $scratch.wires
        set failed [catch {exec env SCRATCH=$scratch LAST_SESSION=[expr {$attempt == 4 || $last_session}] openroad -no_init -no_splash -threads [thread_count] -exit \
            [file join [file dirname [info script]] route_changed.tcl] > $log 2>@1} message]
        set channel [open $log r]
        set output [read $channel]
        close $channel
        set more {}
        set branched {}
        set reanchored {}
        if {$failed} {
            set unreached {}
            set anchors [dict create]
            foreach {line branch_name base_name} [regexp -all -inline -line \
                    {^Branch (respin_branch_\d+): .* of (\S+), [0-9.]+ um$} $output] {
                dict set anchors $branch_name $base_name
            }
            foreach net_name [regexp -all -inline {Error: \S+ \d+ pin not visited} $output] {
                regexp {Error: (\S+) } $net_name -> net_name
                # A branch whose driver end is not reached starts from the net's nearest
                # load instead
                if {[dict exists $anchors $net_name]} {
                    set index [lsearch -index 0 -exact $branches [dict get $anchors $net_name]]
                    if {$index >= 0 && [llength [lindex $branches $index]] == 2} {
                        lset branches $index [concat [lindex $branches $index] load]
                        lappend reanchored [dict get $anchors $net_name]
                        utl::report "Branch of [dict get $anchors $net_name] to start from its nearest load"
                        continue
                    }
                }
                if {![string match respin_branch_* $net_name]} {
                    set name [[report_net $net_name] getName]
                    if {[dict exists $gains $name] && $name in $routed} {
                        lappend branched $name
                        continue
                    }
                }
                foreach line [split $output "\n"] {
                    if {[regexp {^INSTTERM: \(INST/CELL/TERM/NET\) (\S+) \S+ (\S+) (\S+)$} $line -> inst_name pin_name name]
                            && $name eq $net_name} {
                        set inst [$block findInst $inst_name]
                        if {$inst eq "NULL"} {
                            set inst [$block findInst [string map {\\ ""} $inst_name]]
                        }
                        lappend unreached [$inst findITerm $pin_name]
                    }
                }
            }
            if {![llength $unreached] && ![llength $branched] && ![llength $reanchored]} {
                utl::error FLW 973 "routing of the changed nets failed ($log): $message"
            }
            if {[llength $unreached]} {
                set more [nets_over_pins $unreached]
            }
            utl::report "Attempt $attempt: [llength $unreached] pins not reached, [llength $branched] nets to branch"
        } else {
            set channel [open $::env(DRC_REPORT) r]
            set drc [read $channel]
            set clean [expr {[regexp -all {violation type} $drc] == 0}]
            foreach {all names} [regexp -all -inline -line {^\s*srcs: (.*)$} $drc] {
                foreach source [regexp -all -inline {net:\S+} $names] {
                    set name [string range $source 4 end]
                    # The clock tree's wires stay as built
                    if {![string match respin_branch_* $name] && [[report_net $name] getSigType] ne "CLOCK"} {
                        lappend more [[report_net $name] getName]
                    }
                }
            }
            close $channel
            utl::report "Attempt $attempt: [llength [lsort -unique $more]] nets in the router's violations"
        }
        # Nets to branch keep their wires of the base, and the DEF is written again
        foreach name [lsort -unique $branched] {
            lassign [dict get $gains $name] pins items
            write_wire [$block findNet $name] $items
            lappend branches [list $name $pins]
            set routed [lsearch -all -inline -not -exact $routed $name]
            utl::report "Net $name keeps its wire, its new pins routed as a branch"
        }
        if {[llength $branched]} {
            write_def $scratch.def
        }
        set gaining {}
        foreach branch $branches {
            lappend gaining [lindex $branch 0]
        }
        set new_names {}
        foreach name [lsort -unique $more] {
            if {$name ni $routed && $name ni $gaining} {
                lappend new_names $name
            }
        }
        set more $new_names
        if {!$failed && ![llength $more]} {
            # Violations left among the routed nets alone: the antenna rounds, which a
            # session skips on an unclean route, run in one more session
            if {$clean} {
                break
            }
            if {!$last_session && $attempt < 4} {
                set last_session 1
                continue
            }
            utl::warn FLW 979 "violations left after $attempt routing sessions"
            break
        }
        if {$attempt == 4 || (![llength $more] && ![llength $branched] && ![llength $reanchored])} {
            if {$failed} {
                utl::error FLW 973 "routing of the changed nets failed ($log): $message"
            }
            utl::warn FLW 979 "violations left after $attempt routing sessions"
            break
        }
        if {[llength $more]} {
            utl::report "Routed with the changed nets from now on: [join $more {, }]"
        }
        lappend routed {*}$more
    }
    set channel [open $scratch.wires r]
    lassign [read $channel] wires branch_wires
    close $channel
    dict for {name items} $wires {
        write_wire [$block findNet $name] $items
    }
    dict for {name items} $branch_wires {
        set net [$block findNet $name]
        write_wire $net [concat [named_items [wire_items $net]] $items]
    }
    utl::report "Branches joined to [dict size $branch_wires] nets"
    utl::report "Wires of [dict size $wires] nets taken from the routing session"

    write_db $::env(OUT)
    if {[info exists ::env(DEF)]} {
        write_def $::env(DEF)
    }
}
