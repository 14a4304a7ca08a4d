# Clock gates and branches found by connectivity, and a cell inserted after a clock driver

proc ::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc ::is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Clock gate or clock port above a clock pin, through the tree's buffers and inverters
proc ::clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            return [list gate $inst]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Root gates hang straight from a clock port, fine gates from another gate.
proc ::clock_gates {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $inst]} {
            continue
        }
        set source [clock_source [$inst findITerm CLK]]
        if {($kind eq "root") == ([lindex $source 0] eq "port")} {
            lappend found $inst
        }
    }
    return $found
}

# Root gate above a clock pin, or "" for a pin on an ungated branch
proc ::root_gate {iterm} {
    set gate ""
    set source [clock_source $iterm]
    while {[lindex $source 0] eq "gate"} {
        set gate [lindex $source 1]
        set source [clock_source [$gate findITerm CLK]]
    }
    return $gate
}

# The busy gate is the root gate that clocks the sequencer's own registers.
proc ::busy_clock_gate {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_sequencer/* [$inst getName]] || [is_clock_gate $inst]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            continue
        }
        dict incr roots [root_gate $clock]
    }
    if {[dict size $roots] != 1 || [lindex [dict keys $roots] 0] eq ""} {
        error "the sequencer's registers hang from [dict size $roots] root gates, expected one"
    }
    return [lindex [dict keys $roots] 0]
}

# Sinks of a clock net: every input pin on it
proc ::clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc ::sink_centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# A buffer or delay cell between a driver and all its loads, which keep their net
proc ::insert_after {driver cell name x y} {
    set block [ord::get_db_block]
    set net [$driver getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set feed [odb::dbNet_create $block ${name}_in]
    $feed setSigType CLOCK
    $driver disconnect
    $driver connect $feed
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
