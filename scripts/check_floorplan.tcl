# Placed design and flow settings against the floorplan plan: openroad -exit check_floorplan.tcl
# with ODB (a placed database), STAGE (floorplan, place or final) and FLOW_CONFIG
# (flow/config.mk) in the environment. Exits 1 on any failure.

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Flow settings
set channel [open $::env(FLOW_CONFIG) r]
set settings [dict create]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $channel
# The plan's utilization is 30% since runs R33 to R39 of runs/congestion.rst.
foreach {name expected} {CELL_UTILIZATION 30 MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
        fail "$name is not $expected in $::env(FLOW_CONFIG)"
    }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0 && [[[ord::get_db_tech] findRoutingLayer $max_layer] getName] ne "met4"} {
    fail "the database routes signals up to [[[ord::get_db_tech] findRoutingLayer $max_layer] getName]"
}
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y

# Instances by kind
set macros {}
set cells {}
set inserted {(^|/)((input|output|rebuffer|split|wire|max_length|max_cap|place|clkbuf|hold|load_slew|fanout)[0-9]+|scan_(in[0-9]|out[0-9]|en|mode)_buffer)$}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
        continue
    } elseif {![regexp $inserted [$inst getName]]} {
        lappend cells $inst
    }
}

# Utilization is judged on the floorplan database (STAGE=floorplan), before timing
# repair resizes cells; pins, chains and spares on the placed and the final one.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ni {floorplan place final}} {
    fail "unknown STAGE $stage"
}
if {$stage eq "floorplan"} {
    # Utilization: synthesized cells with scan flops over the core less the macros
    set core [$block getCoreArea]
    set core_width [expr {[$core xMax] - [$core xMin]}]
    set core_height [expr {[$core yMax] - [$core yMin]}]
    set core_area [expr {[microns $core_width] * [microns $core_height]}]
    set macro_area 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
    set aspect [expr {double($core_width) / $core_height}]
    puts [format "Core %.1f x %.1f um, aspect %.2f, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
        [microns $core_width] [microns $core_height] $aspect $cell_area $macro_area $utilization]
    if {abs($utilization - [dict get $settings CELL_UTILIZATION]) > 2.0} {
        fail [format "utilization %.1f%% is more than 2 points from the planned %s%%" $utilization [dict get $settings CELL_UTILIZATION]]
    }
    if {$aspect > 1.4 || $aspect < 1 / 1.4} {
        fail [format "core aspect %.2f is beyond 1.4" $aspect]
    }

}

# Channels: at least 60 um between macros that face each other
set min_channel 60.0
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set neighbour [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$neighbour yMax]) - max([$box yMin], [$neighbour yMin])}]
        set overlap_x [expr {min([$box xMax], [$neighbour xMax]) - max([$box xMin], [$neighbour xMin])}]
        if {$overlap_y > 0 && [$neighbour xMin] >= [$box xMax]} {
            set gap [microns [expr {[$neighbour xMin] - [$box xMax]}]]
        } elseif {$overlap_x > 0 && [$neighbour yMin] >= [$box yMax]} {
            set gap [microns [expr {[$neighbour yMin] - [$box yMax]}]]
        } else {
            continue
        }
        if {$gap < $min_channel} {
            fail [format "channel of %.1f um between %s and %s" $gap [$inst getName] [$other getName]]
        }
    }
}

# Halos: no row, and once cells sit on rows no cell, within the halo of a macro
set row_bottoms [dict create]
foreach row [$block getRows] {
    dict set row_bottoms [[$row getBBox] yMin] 1
}
set off_rows 0
foreach cell $cells {
    if {![dict exists $row_bottoms [[$cell getBBox] yMin]]} {
        incr off_rows
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
            fail "row [$row getName] reaches into the halo of [$inst getName]"
        }
    }
    if {$off_rows} {
        continue
    }
    set inside 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr inside
        }
    }
    if {$inside} {
        fail "$inside cells inside the halo of [$inst getName]"
    }
}
if {$off_rows} {
    puts "Halos checked on rows only: $off_rows cells are not on rows yet"
}

# Macro orientation from the LEF's pin edges
# Port 0 data pins (din0, dout0, wmask0) must face a horizontal channel, that is another
# macro above or below, and port 0 control pins (csb0, web0, addr0) a vertical channel.
proc pin_side {inst pattern} {
    set box [$inst getBBox]
    set votes [dict create N 0 S 0 E 0 W 0]
    foreach iterm [$inst getITerms] {
        if {![regexp $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        set distances [dict create S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}] \
            W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}]]
        dict incr votes [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}
proc neighbour {inst side macros} {
    set box [$inst getBBox]
    foreach other $macros {
        set neighbour [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$neighbour yMax]) - max([$box yMin], [$neighbour yMin])}]
        set overlap_x [expr {min([$box xMax], [$neighbour xMax]) - max([$box xMin], [$neighbour xMin])}]
        switch $side {
            N { set found [expr {$overlap_x > 0 && [$neighbour yMin] >= [$box yMax]}] }
            S { set found [expr {$overlap_x > 0 && [$neighbour yMax] <= [$box yMin]}] }
            E { set found [expr {$overlap_y > 0 && [$neighbour xMin] >= [$box xMax]}] }
            W { set found [expr {$overlap_y > 0 && [$neighbour xMax] <= [$box xMin]}] }
        }
        if {$found} {
            return 1
        }
    }
    return 0
}
foreach inst $macros {
    set data_side [pin_side $inst {^(din0|dout0|wmask0)\[}]
    set control_side [pin_side $inst {^(csb0|web0|addr0\[)}]
    if {![neighbour $inst $data_side $macros]} {
        fail "[$inst getName] ([$inst getOrient]) has its port 0 data pins on the $data_side side, away from a channel"
    }
    if {![neighbour $inst $control_side $macros]} {
        fail "[$inst getName] ([$inst getOrient]) has its port 0 control pins on the $control_side side, away from a channel"
    }
}

if {$stage in {place final}} {
    # Pin sides: inputs west, results and scan outputs east, clocks and resets at mid-height
    set die [$block getDieArea]
    set mid_height [expr {([$die yMin] + [$die yMax]) / 2.0}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fail "$name has no pin"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
        if {[regexp {^(m_res_|scan_out)} $name]} {
            set wanted [$die xMax]
            set edge [$box xMax]
            set side east
        } else {
            set wanted [$die xMin]
            set edge [$box xMin]
            set side west
        }
        if {$edge != $wanted} {
            fail "$name is not on the $side edge"
        }
        if {$layer ni {met2 met3}} {
            fail "$name is on $layer"
        }
        if {[regexp {^(clk_|rst_)} $name] &&
            abs(([$box yMin] + [$box yMax]) / 2.0 - $mid_height) > 0.05 * ([$die yMax] - [$die yMin])} {
            fail "$name is not at mid-height"
        }
    }

    # Scan chains: nine from scan_in to scan_out, each in one clock domain, none ending on a
    # synchronizer's first stage
    proc clock_root {iterm} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} {
                return ""
            }
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set input [$driver findITerm A]
            }
            if {$input eq "NULL"} {
                return ""
            }
            set net [$input getNet]
        }
        return ""
    }
    proc next_flop {net} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master findMTerm A] ne "NULL" && [$master findMTerm X] ne "NULL"} {
                set output [[$iterm getInst] findITerm X]
                if {[$output getNet] ne "NULL"} {
                    set found [next_flop [$output getNet]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
        return ""
    }
    set stitched 0
    set chain_lengths {}
    set chained [dict create]
    for {set chain 0} {$chain < 9} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flop [expr {$net eq "NULL" ? "" : [next_flop $net]}]
        if {$flop eq ""} {
            continue
        }
        incr stitched
        set length 0
        set domains {}
        set last ""
        set seen [dict create]
        while {$flop ne "" && ![dict exists $seen $flop]} {
            dict set seen $flop 1
            dict set chained $flop 1
            incr length
            set last $flop
            dict set domains [clock_root [$flop findITerm CLK]] 1
            set flop [next_flop [[$flop findITerm Q] getNet]]
        }
        set output_net [[$last findITerm Q] getNet]
        set reaches_port 0
        foreach net [list $output_net] {
            set frontier [list $net]
            while {[llength $frontier]} {
                set current [lindex $frontier 0]
                set frontier [lrange $frontier 1 end]
                foreach bterm [$current getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$chain\]"} {
                        set reaches_port 1
                    }
                }
                foreach iterm [$current getITerms] {
                    set buffer [$iterm getInst]
                    if {[$iterm isInputSignal] && [[$buffer getMaster] findMTerm X] ne "NULL" &&
                        [[$buffer getMaster] findMTerm A] ne "NULL"} {
                        lappend frontier [[$buffer findITerm X] getNet]
                    }
                }
            }
        }
        lappend chain_lengths $length
        puts "Chain $chain: $length flops, clocks [dict keys $domains], ends on [$last getName]"
        if {!$reaches_port} {
            fail "chain $chain does not end on scan_out\[$chain\]"
        }
        if {[dict size $domains] != 1} {
            fail "chain $chain mixes clocks [dict keys $domains]"
        }
        set wanted [expr {$chain == 8 ? "clk_demod" : "clk_core"}]
        if {[lindex [dict keys $domains] 0] ne $wanted} {
            fail "chain $chain is on [dict keys $domains], not $wanted"
        }
        if {[regexp {sync/stage1|rst_[a-z_]+/stage1} [$last getName]]} {
            fail "chain $chain ends on the synchronizer first stage [$last getName]"
        }
    }
    if {$stitched == 0} {
        fail "scan chains not stitched"
    } elseif {$stitched != 9} {
        fail "$stitched scan chains, expected 9"
    }

    # Spares: the slicer and trailer groups' flops on the busy gate's branch, every other
    # spare flop behind a gate of the busy gate's clock, every spare flop on a chain, gates
    # dont_touch
    # The busy gate is the root gate that clocks the sequencer's registers. A root gate
    # hangs from a clock port, through tree buffers only. The tree stage moves the other
    # spare flops to local leaves.
    proc clock_parent {iterm} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                return port
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} {
                return ""
            }
            if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
                return $driver
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                return ""
            }
            set net [$input getNet]
        }
        return ""
    }
    proc root_gate {iterm} {
        set gate ""
        set parent [clock_parent $iterm]
        while {$parent ni {port ""}} {
            set gate $parent
            set parent [clock_parent [$gate findITerm CLK]]
        }
        return [expr {$parent eq "port" ? $gate : ""}]
    }
    set sequencer_roots [dict create]
    set spares {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} {
            lappend spares $inst
        } elseif {[string match u_sequencer/* $name] && [$inst findITerm CLK] ne "NULL" &&
            [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            dict incr sequencer_roots [root_gate [$inst findITerm CLK]]
        }
    }
    set busy_gate ""
    if {[dict size $sequencer_roots] == 1 && [lindex [dict keys $sequencer_roots] 0] ne ""} {
        set busy_gate [lindex [dict keys $sequencer_roots] 0]
        puts "Busy gate [$busy_gate getName], clocking [dict get $sequencer_roots $busy_gate] sequencer cells"
    } else {
        fail "the sequencer hangs from [dict size $sequencer_roots] root gates, not from one busy gate"
    }
    if {![llength $spares]} {
        fail "no spare cells"
    }
    set spare_flops 0
    foreach inst $spares {
        set name [$inst getName]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" && ![$inst isDoNotTouch]} {
                fail "spare gate $name is not dont_touch"
            }
            continue
        }
        incr spare_flops
        set parent [clock_parent $clock]
        if {$parent eq "port" || $parent eq ""} {
            fail "spare flop $name is clocked from no gate"
        } elseif {$busy_gate ne "" && [regexp {^spare_(slicer|trailer)_} $name] && $parent ne $busy_gate} {
            fail "spare flop $name hangs from [$parent getName], not from the busy gate"
        } elseif {$busy_gate ne "" && [clock_root $clock] ne [clock_root [$busy_gate findITerm CLK]]} {
            fail "spare flop $name is clocked from [clock_root $clock], not from the busy gate's clock"
        }
        if {![dict exists $chained $inst]} {
            fail "spare flop $name is on no scan chain"
        }
    }

    # Spares: 3% of the standard-cell area, and every type in every 150 um square that
    # holds logic (synthesized cells over 1% of the square)
    set step [expr {round(150.0 * $dbu)}]
    set core [$block getCoreArea]
    set cell_area 0.0
    set spare_area 0.0
    set square_logic [dict create]
    set square_types [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER} ||
            [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        set box [$inst getBBox]
        set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $step}] \
            [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $step}]]
        set name [$inst getName]
        if {[string match spare_* $name]} {
            set spare_area [expr {$spare_area + $area}]
            if {[regexp {__(nand2|nor2|xor2|mux2|inv|buf|sdf)[a-z]*_[0-9]+$} [$master getName] -> kind]} {
                dict set square_types $key $kind 1
            }
        } elseif {![regexp $inserted $name]} {
            dict set square_logic $key [expr {[dict exists $square_logic $key] ? [dict get $square_logic $key] + $area : $area}]
        }
    }
    set share [expr {100 * $spare_area / $cell_area}]
    puts [format "Spares: %d cells, %d flops, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
        [llength $spares] $spare_flops $spare_area $share $cell_area]
    if {$share < 3.0} {
        fail [format "spares are %.2f%% of the standard-cell area, under 3%%" $share]
    }
    set squares 0
    foreach key [lsort -dictionary [dict keys $square_logic]] {
        if {[dict get $square_logic $key] < 0.01 * 150.0 * 150.0} {
            continue
        }
        incr squares
        foreach kind {nand2 nor2 xor2 mux2 inv buf sdf} {
            if {![dict exists $square_types $key $kind]} {
                fail "square [lindex $key 0],[lindex $key 1] holds logic but no spare $kind"
            }
        }
    }
    puts "Spares checked in $squares squares of 150 um that hold logic"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "Floorplan check of $::env(ODB): [llength $failures] failed"
    exit 1
}
puts "Floorplan check of $::env(ODB): all passed"
