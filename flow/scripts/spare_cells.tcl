# Spare cell procedures, for the insertion after global placement and the top-up

source [file join [file dirname [info script]] clock_tree.tcl]

proc ::spare_master {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
        utl::error FLW 950 "no cell sky130_fd_sc_hd__$name"
    }
    return $master
}

proc ::is_logic {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

proc ::is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc ::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::centroid {insts} {
    if {![llength $insts]} {
        utl::error FLW 951 "no cells to place a spare group beside"
    }
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# Loads of a net through buffers, as {pin ITERM} or {port BTERM}
proc ::loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {[$inst findITerm A] ne "NULL" && $output ne "NULL" && [llength [$inst getITerms]] <= 6} {
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } else {
                lappend loads [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [list port $bterm]
        }
    }
    return $loads
}

proc ::unit_registers {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix/* [$inst getName]] && [is_register $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# Registers of a unit whose outputs leave it
proc ::output_registers {prefix} {
    set found {}
    foreach inst [unit_registers $prefix] {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [loads_through_buffers $net] {
            lassign $load kind object
            if {$kind eq "port" || ![string match $prefix/* [[$object getInst] getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Spare cell with its inputs tied
# Flops keep SCD and SCE for the scan stitch and take their clock from the busy branch.
# Only the gates get dont_touch: a dont_touch flop stops the tree builder (ODB-0370).
proc ::add_spare {name cell x y low high clock} {
    set inst [odb::dbInst_create [ord::get_db_block] [spare_master $cell] $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in {SCD SCE}} {
            continue
        }
        if {$pin eq "CLK"} {
            $iterm connect $clock
        } elseif {$pin in {RESET_B SET_B}} {
            $iterm connect $high
        } else {
            $iterm connect $low
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![is_register $inst]} {
        $inst setDoNotTouch 1
    }
    return $inst
}

# Cluster of spares around a point, with its own tie cell
# The cells are laid out in a block about 20 um wide so that detailed placement moves them little.
proc ::add_cluster {name cells x y clock} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [spare_master conb_1] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_width [expr {round(20.0 * $dbu)}]
    set row_height [expr {round(2.72 * $dbu)}]
    set x0 [expr {$x - $row_width / 2}]
    set offset [[$tie getMaster] getWidth]
    set row 0
    set index 0
    set insts [list $tie]
    foreach cell $cells {
        set master [spare_master $cell]
        if {$offset + [$master getWidth] > $row_width} {
            set offset 0
            incr row
        }
        lappend insts [add_spare ${name}_[incr index]_$cell $cell [expr {$x0 + $offset}] [expr {$y + $row * $row_height}] $low $high $clock]
        set offset [expr {$offset + [$master getWidth]}]
    }
    foreach object [list $tie $low $high] {
        $object setDoNotTouch 1
    }
    return $insts
}

proc ::area_of {insts} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Spare types that every square must hold, with the cell used for each
set ::spare_kinds {nand2 nand2_1 nor2 nor2_1 xor2 xor2_1 mux2 mux2_1 inv inv_1 buf buf_1 sdf sdfxtp_1}

proc ::spare_kind {inst} {
    if {[regexp {__(nand2|nor2|xor2|mux2|inv|buf|sdf)[a-z]*_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
        return $kind
    }
    return ""
}

# Supplies of the spares
# global_connect skips dont_touch cells (ODB-0383), so the spare gates are released
# while their supply pins are joined.
proc ::join_spare_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}
