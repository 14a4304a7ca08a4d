# After the clock tree: branches balanced, port budgets from the built tree, timing repair

source [file join [file dirname [info script]] clock_tree.tcl]

foreach gate [clock_gates root] {
    $gate setPlacementStatus PLACED
}

# Driver of the branch that a clock pin hangs from: the cell next to the clock port
proc ::branch_driver {iterm} {
    set driver ""
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set input [[$driver getInst] findITerm [expr {[is_clock_gate [$driver getInst]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return $driver
}

# Latency of every register clock pin, by branch driver, at the slow corner
proc ::branch_latencies {} {
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set driver [branch_driver $iterm]
        if {$driver ne ""} {
            dict lappend found $driver [get_property $pin arrival_max_rise]
        }
    }
    return $found
}

proc ::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Branch balance
# The root gates stand at the clock pins and their branches reach across the die, so
# branch latencies differ by up to 2 ns. Each branch whose mean latency is early by more
# than 0.15 ns gets delay cells right after its driver, where they load only the trunk
# or the top of its tree. Two rounds: delay cells that stay short of the latest branch,
# then clock buffers of about 0.25 ns each.
set_propagated_clock [all_clocks]
set port_of [dict create]
foreach round {coarse fine} {
    estimate_parasitics -placement
    set latencies [branch_latencies]
    set latest [dict create]
    dict for {driver values} $latencies {
        set port [[lindex [[[[$driver getInst] findITerm [expr {[is_clock_gate [$driver getInst]] ? "CLK" : "A"}]] getNet] getBTerms] 0] getName]
        dict set port_of $driver $port
        set value [mean $values]
        if {![dict exists $latest $port] || [dict get $latest $port] < $value} {
            dict set latest $port $value
        }
    }
    set added 0
    dict for {driver values} $latencies {
        set early [expr {[dict get $latest [dict get $port_of $driver]] - [mean $values]}]
        set cells {}
        if {$round eq "coarse"} {
            for {} {$early > 1.1} {set early [expr {$early - 1.0}]} {
                lappend cells sky130_fd_sc_hd__clkdlybuf4s50_1
            }
            if {$early > 0.7} {
                lappend cells sky130_fd_sc_hd__clkdlybuf4s25_1
            }
        } else {
            for {} {$early > 0.15} {set early [expr {$early - 0.25}]} {
                lappend cells sky130_fd_sc_hd__clkbuf_2
            }
        }
        lassign [[$driver getInst] getLocation] x y
        foreach cell $cells {
            set name [[$driver getNet] getName]_delay_${round}[incr added]
            insert_after $driver $cell $name $x $y
        }
    }
    utl::report "Branch balance, $round round: $added delay cells"
    detailed_placement
}

# Propagated clocks, and port delays from the registers' mean clock arrival
# The flow's SDC path is passed as FLOW_SDC_FILE, since the flow unsets SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# The ports' register buffers stay at their pins through the repair.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_registers_buffer [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Insertion delay and skew at the slow corner
estimate_parasitics -placement
set by_port [dict create]
dict for {driver values} [branch_latencies] {
    dict lappend by_port [dict get $port_of $driver] {*}$values
}
dict for {port values} $by_port {
    utl::report [format "Clock %s at the slow corner: %d registers, insertion delay %.2f to %.2f ns, skew %.2f ns" \
        $port [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
