# After the clock tree: regions balanced, port budgets from the built tree, timing repair

source [file join [file dirname [info script]] clock_tree.tcl]

foreach gate [clock_gates root] {
    $gate setPlacementStatus PLACED
}

# Balance point of a clock pin: the last buffer of its region's trunk, or for the
# ports' ungated registers the first cell on the port net
proc ::balance_point {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            return ""
        }
        if {[string match *_trunk* [$inst getName]] || [llength [[$input getNet] getBTerms]]} {
            return $inst
        }
        set net [$input getNet]
    }
    return ""
}

proc ::point_port {point} {
    set net [[$point findITerm A] getNet]
    while {![llength [$net getBTerms]]} {
        set inst [[net_driver $net] getInst]
        set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Latency of every register and macro clock pin at the slow corner, by balance point
proc ::point_latencies {} {
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set point [balance_point $iterm]
        if {$point ne ""} {
            dict lappend found $point [get_property $pin arrival_max_rise]
        }
    }
    return $found
}

proc ::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A delay cell in front of a clock input, whose driver keeps its other loads
proc ::insert_before {input cell name} {
    set block [ord::get_db_block]
    set net [$input getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set feed [odb::dbNet_create $block ${name}_out]
    $feed setSigType CLOCK
    $input disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $feed
    $input connect $feed
    $inst setLocation {*}[[$input getInst] getLocation]
    $inst setPlacementStatus PLACED
}

# Region balance
# Regions near the clock pins see the clock well before those across the die, so each
# region whose mean latency is early gets delay cells in front of the last buffer of
# its trunk, where they load only that buffer's input and have room in the channel.
# (In run R40 the ungated registers' last delay cell drove the 600 um to the tree
# builder's root and took 2.6 ns where 1.0 ns was counted, and every other branch was
# then delayed by about 1 ns to match.) Each step is counted a little above what it took
# at ss in a short chain in R40 (0.85 to 0.90 ns for clkdlybuf4s50_1, 0.53 ns for
# clkdlybuf4s25_1, 0.16 ns for clkbuf_2), so that no round passes the latest region and
# the rounds close in on it from below.
#
# The target of each clock is its latest region's mean before any delay cell, and it
# stays fixed through the rounds. When it followed the latest mean of each round, a
# region that overshot raised every other region in the next round. With the flow's
# present wire figures a delay cell takes longer than counted here, and on R43's
# placement the padded regions ended up to 0.15 ns above the latest bare region.
set_propagated_clock [all_clocks]
set added 0
set target [dict create]
foreach round {coarse coarse fine fine fine} {
    estimate_parasitics -placement
    set latencies [point_latencies]
    set port_of [dict create]
    set first [expr {![dict size $target]}]
    dict for {point values} $latencies {
        set port [point_port $point]
        dict set port_of $point $port
        set value [mean $values]
        if {$first && (![dict exists $target $port] || [dict get $target $port] < $value)} {
            dict set target $port $value
        }
    }
    set round_cells 0
    dict for {point values} $latencies {
        set early [expr {[dict get $target [dict get $port_of $point]] - [mean $values]}]
        set cells {}
        if {$round eq "coarse"} {
            for {} {$early > 1.0} {set early [expr {$early - 0.95}]} {
                lappend cells sky130_fd_sc_hd__clkdlybuf4s50_1
            }
            if {$early > 0.65} {
                lappend cells sky130_fd_sc_hd__clkdlybuf4s25_1
            }
        } else {
            for {} {$early > 0.15} {set early [expr {$early - 0.22}]} {
                lappend cells sky130_fd_sc_hd__clkbuf_2
            }
        }
        foreach cell $cells {
            insert_before [$point findITerm A] $cell clock_delay_[incr added]
            incr round_cells
        }
    }
    utl::report "Region balance, $round round: $round_cells delay cells"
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
dict for {point values} [point_latencies] {
    dict lappend by_port [point_port $point] {*}$values
}
dict for {port values} $by_port {
    utl::report [format "Clock %s at the slow corner: %d clock pins, insertion delay %.2f to %.2f ns, skew %.2f ns" \
        $port [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
