# Before the clock tree: root gates at the clock root with a trunk to their units, fine
# gates split to drive their flops directly

source [file join [file dirname [info script]] clock_tree.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock cells off the macros
# A cell placed at the centre of its sinks can land on a macro, and the legalizer then
# puts it on the macro's edge, with its wires across the macro. Such a point is moved
# to the nearest side of the macro instead.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc ::off_macros {point} {
    lassign $point x y
    set gap [expr {round(4.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - $gap || $x >= $x1 + $gap || $y <= $y0 - $gap || $y >= $y1 + $gap} {
            continue
        }
        set sides [list \
            [list [expr {$x - $x0 + $gap}] [expr {$x0 - $gap}] $y] \
            [list [expr {$x1 + $gap - $x}] [expr {$x1 + $gap}] $y] \
            [list [expr {$y - $y0 + $gap}] $x [expr {$y0 - $gap}]] \
            [list [expr {$y1 + $gap - $y}] $x [expr {$y1 + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    }
    return [list $x $y]
}

# Root gates beside their clock pin
# Each stands in a column just inside the west edge, so that the long branches across
# the macros stop with it. The tree builder moves clock gates toward their sinks, so the
# root gates are locked until the tree is built (cts_finish.tcl frees them again).
set column_x [expr {[$core xMin] + round(15.0 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]
set stacked [dict create]
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_gates root]]
foreach gate $root_gates {
    set port [$block findBTerm [lindex [clock_source [$gate findITerm CLK]] 1]]
    set pin [[lindex [$port getBPins] 0] getBBox]
    dict incr stacked [$port getName]
    set index [dict get $stacked [$port getName]]
    set offset [expr {($index % 2 ? 1 : -1) * ($index / 2) * $row_height}]
    $gate setLocation $column_x [expr {([$pin yMin] + [$pin yMax]) / 2 + $offset}]
    $gate setPlacementStatus PLACED
}
utl::report "Root clock gates beside their clock pins: [dict values $stacked] on [dict keys $stacked]"

# Spare flops on local leaves
# The square clusters' spare flops leave the busy branch for the leaf of the nearest
# flop behind a fine gate of the same clock. On the busy branch they spread that
# branch over the whole die, and its far regions were the latest sinks of clk_core
# (run R42). The slicer and trailer groups stay on the busy branch, which runs whenever
# the slicer and the results trailer do, because the respin's overload flag is made
# from them. Scan mode opens every gate, so the chains shift as before.
set busy_gate [busy_clock_gate]
set busy_port [lindex [clock_source [$busy_gate findITerm CLK]] 1]
set leaf_pins {}
foreach gate [clock_gates fine] {
    set root [root_gate [$gate findITerm CLK]]
    if {$root eq $busy_gate || [lindex [clock_source [$root findITerm CLK]] 1] ne $busy_port} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    foreach sink [clock_sinks $net] {
        if {![is_clock_gate [$sink getInst]]} {
            lassign [$sink getAvgXY] found x y
            lappend leaf_pins [list $x $y $net]
        }
    }
}
set moved 0
foreach sink [clock_sinks [[$busy_gate findITerm GCLK] getNet]] {
    set inst [$sink getInst]
    if {![string match spare_* [$inst getName]] || [regexp {^spare_(slicer|trailer)_} [$inst getName]]} {
        continue
    }
    lassign [$sink getAvgXY] found x y
    set nearest ""
    set best 0
    foreach entry $leaf_pins {
        lassign $entry leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    $sink disconnect
    $sink connect $nearest
    incr moved
}
utl::report "Spare flops moved from the busy branch to local leaves: $moved"

# Fine gates split by load
# A fine gate drives its flops without a buffer level, and one gate can serve up to 255
# flops. Sign-off allows 150 ps of clock slew at the typical corner, which a sdlclkp_4
# gives at about 45 fF. So the sinks of each gate are halved across their longer extent
# until a group's pins and estimated wire stay under 32 fF, and each group gets its own
# copy of the gate at its centre.
set ::max_load 0.032

# Load of a group of clock pins: pins by kind, and a Steiner estimate of the wire from
# the half perimeter
proc ::pin_load {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 0.007
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        return 0.0043
    } elseif {[$master getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
        return 0.0074
    } elseif {[$master getName] eq "sky130_fd_sc_hd__clkbuf_4"} {
        return 0.0024
    }
    return 0.0025
}

proc ::group_load {sinks} {
    set xs {}
    set ys {}
    set load 0.0
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        set load [expr {$load + [pin_load $sink]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [expr {$load + 0.0002 * $length * (1 + 0.1 * sqrt([llength $sinks]))}]
}

proc ::group_span {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc ::split_sinks {sinks limit {span 1e9}} {
    if {[llength $sinks] == 1 || ([group_load $sinks] <= $limit && [group_span $sinks] <= $span)} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [list [lindex [$sink getAvgXY] $axis] $sink]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $pair 1]
    }
    set half [expr {[llength $ordered] / 2}]
    return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] $limit $span] \
        [split_sinks [lrange $ordered $half end] $limit $span]]
}

set split 0
set copies 0
foreach gate [clock_gates fine] {
    set clock_net [[$gate findITerm GCLK] getNet]
    set groups [split_sinks [clock_sinks $clock_net] $::max_load]
    $gate setLocation {*}[off_macros [sink_centre [lindex $groups 0]]]
    if {[llength $groups] == 1} {
        continue
    }
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split$index]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block [$clock_net getName]_split$index]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
            $sink disconnect
            $sink connect $copy_net
        }
        $copy setLocation {*}[off_macros [sink_centre $group]]
        $copy setPlacementStatus PLACED
        incr copies
    }
    incr split
}
utl::report "Fine clock gates split by load: $split, into $copies more gates"

# Register taps
# Registers and SRAM clock pins straight on a root branch would see the clock a fine
# gate's delay before the flops behind one, so they are grouped in the same way below a
# clkbuf_4, whose delay at that load is close to the gate's. (In run R40 the SRAM clock
# pins, left on the branch, were their branches' earliest sinks by up to 0.75 ns.)
set taps 0
foreach gate $root_gates {
    set branch [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach sink [clock_sinks $branch] {
        if {![is_clock_gate [$sink getInst]]} {
            lappend registers $sink
        }
    }
    if {![llength $registers]} {
        continue
    }
    set index 0
    foreach group [split_sinks $registers $::max_load] {
        set name [$branch getName]_tap[incr index]
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] $name]
        set tap_net [odb::dbNet_create $block ${name}_out]
        $tap_net setSigType CLOCK
        foreach sink $group {
            $sink disconnect
            $sink connect $tap_net
        }
        [$tap findITerm A] connect $branch
        [$tap findITerm X] connect $tap_net
        $tap setLocation {*}[off_macros [sink_centre $group]]
        $tap setPlacementStatus PLACED
        incr taps
    }
}
utl::report "Register taps on root branches: $taps"

# Ungated registers of each clock port
# They hang from a buffer at the pin, so that the port net holds only the root gates
# beside it and needs no tree of its own. Below that buffer the nearest registers are
# merged into groups of up to the fine gates' load, and each group gets a clkbuf_16 at
# its centre and a net of its own for the tree builder. Given them all on one net, the
# tree builder made one tree over the reset synchronizers at the west edge and two
# ingest flops 1,170 um away, and clocked a synchronizer from a buffer 840 um off
# (372 ps of clock slew at tt in run R42E). Halving by place, as split_sinks does, cut
# the four synchronizer flops three to one, so the few registers are merged instead.
set tree_nets {}
set register_groups 0
foreach port_name [dict keys $stacked] {
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    set registers {}
    foreach sink [clock_sinks $port_net] {
        if {![is_clock_gate [$sink getInst]]} {
            lappend registers $sink
        }
    }
    if {![llength $registers]} {
        continue
    }
    set pin [[lindex [$port getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${port_name}_registers_buffer]
    set register_net [odb::dbNet_create $block ${port_name}_registers]
    $register_net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $register_net
    $buffer setLocation $column_x [$pin yMin]
    $buffer setPlacementStatus PLACED

    set groups [lmap sink $registers {list $sink}]
    while {[llength $groups] > 1} {
        set best ""
        for {set first 0} {$first < [llength $groups]} {incr first} {
            lassign [sink_centre [lindex $groups $first]] x0 y0
            for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
                lassign [sink_centre [lindex $groups $second]] x1 y1
                set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {($best eq "" || $distance < [lindex $best 0]) &&
                    [group_load [concat [lindex $groups $first] [lindex $groups $second]]] <= $::max_load} {
                    set best [list $distance $first $second]
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best distance first second
        set merged [concat [lindex $groups $first] [lindex $groups $second]]
        set groups [lreplace [lreplace $groups $second $second] $first $first $merged]
    }

    set index 0
    foreach group $groups {
        set name ${port_name}_registers_group[incr index]
        set group_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
        set group_net [odb::dbNet_create $block ${name}_out]
        $group_net setSigType CLOCK
        foreach sink $group {
            $sink disconnect
            $sink connect $group_net
        }
        [$group_buffer findITerm A] connect $register_net
        [$group_buffer findITerm X] connect $group_net
        $group_buffer setLocation {*}[off_macros [sink_centre $group]]
        $group_buffer setPlacementStatus PLACED
        lappend tree_nets [$group_net getName]
        incr register_groups
    }
}
utl::report "Ungated register groups: $register_groups on [llength [dict keys $stacked]] clock ports"

# Root branch trunks
# The tree builder leaves the wire from a driver to the root of its tree unbuffered, and
# from the west edge that wire reaches 2 mm, so root branches get trunks of clkbuf_16.
# A branch's sinks are sorted into the six regions of the floorplan (three columns,
# north and south of the middle row's centre), and each region gets a trunk of its own
# from beside the gate, since a tree built from the centre of sinks spread over the die
# took four or five levels of one or two loads each (run R40). A region too light for a
# buffer level of its own joins the nearest region of its branch.
#
# A trunk runs up or down the west margin to the horizontal channel on the region's
# side (channel 1 north, channel 2 south), then along that channel, since a straight
# line from the gates at mid-height crosses decision, twiddle and rx. Its buffers are
# evenly spaced at most trunk_step apart, and the last stands in the channel level with
# the region's sinks' centre, where the tree is built below it and where cts_finish.tcl
# balances the region. A clkbuf_16 drives 1,200 um of met3 (about 260 fF) in 0.6 ns at
# ss, against 0.9 ns for two hops of 600 um.
source [file join [file dirname [info script]] floorplan_map.tcl]
set map_macros [find_map_macros]
proc ::map_span {wrappers} {
    set boxes [lmap wrapper $wrappers {[dict get $::map_macros $wrapper] getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
set ::map_macros $map_macros
lassign [map_span [lindex $::macro_map 0]] - north_bottom - north_top
lassign [map_span [lindex $::macro_map 1]] - middle_bottom - middle_top
lassign [map_span [lindex $::macro_map 2]] - south_bottom - south_top
set channel1_y [expr {($north_bottom + $middle_top) / 2}]
set channel2_y [expr {($middle_bottom + $south_top) / 2}]
set middle_y [expr {($middle_bottom + $middle_top) / 2}]
set columns [lmap column {0 1 2} {map_span [lmap row $::macro_map {lindex $row $column}]}]
set west_edge [expr {([lindex $columns 0 2] + [lindex $columns 1 0]) / 2}]
set east_edge [expr {([lindex $columns 1 2] + [lindex $columns 2 0]) / 2}]

proc ::centre_distance {first second} {
    lassign [sink_centre $first] x0 y0
    lassign [sink_centre $second] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set ::trunk_step [expr {round(1200.0 * $dbu)}]
set ::leaf_load 0.110
set trunk_buffers 0
set region_nets {}
foreach gate $root_gates {
    set branch [[$gate findITerm GCLK] getNet]

    # Sinks by region
    set regions [dict create]
    foreach sink [clock_sinks $branch] {
        lassign [$sink getAvgXY] found x y
        set column [expr {$x < $west_edge ? "west" : ($x < $east_edge ? "centre" : "east")}]
        set half [expr {$y >= $middle_y ? "north" : "south"}]
        dict lappend regions ${column}_$half $sink
    }
    foreach entry [lsort -real -index 1 [lmap {region sinks} $regions {list $region [group_load $sinks]}]] {
        set region [lindex $entry 0]
        if {[dict size $regions] == 1 || [group_load [dict get $regions $region]] > $::leaf_load} {
            continue
        }
        set sinks [dict get $regions $region]
        dict unset regions $region
        set nearest ""
        dict for {other others} $regions {
            if {$nearest eq "" || [centre_distance $sinks $others] < [centre_distance $sinks [dict get $regions $nearest]]} {
                set nearest $other
            }
        }
        dict lappend regions $nearest {*}$sinks
    }

    # A trunk for each region
    lassign [$gate getLocation] gate_x gate_y
    set output [$gate findITerm GCLK]
    dict for {region sinks} $regions {
        set region_net [odb::dbNet_create $block [$branch getName]_$region]
        $region_net setSigType CLOCK
        foreach sink $sinks {
            $sink disconnect
            $sink connect $region_net
        }
        lappend region_nets $region_net
        lassign [sink_centre $sinks] target_x target_y
        set channel_y [expr {[string match *_north $region] ? $channel1_y : $channel2_y}]
        set down [expr {$channel_y - $gate_y}]
        set across [expr {$target_x - $gate_x}]
        set length [expr {abs($across) + abs($down)}]
        set count 1
        set spacing 0
        if {$length > $::trunk_step / 2} {
            set count [expr {($length + $::trunk_step - 1) / $::trunk_step + 1}]
            set spacing [expr {$length / ($count - 1)}]
        }
        set net $region_net
        for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
            set distance [expr {$index * $spacing}]
            if {$distance <= abs($down)} {
                set x $gate_x
                set y [expr {$gate_y + ($down < 0 ? -$distance : $distance)}]
            } else {
                set x [expr {$gate_x + ($across < 0 ? -1 : 1) * ($distance - abs($down))}]
                set y $channel_y
            }
            set name [$region_net getName]_trunk$index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
            [$buffer findITerm X] connect $net
            set net [expr {$index ? [odb::dbNet_create $block ${name}_in] : $branch}]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $net
            $buffer setLocation {*}[off_macros [list $x $y]]
            $buffer setPlacementStatus PLACED
            incr trunk_buffers
        }
    }
}
utl::report "Root branch trunks: [llength $region_nets] regions, $trunk_buffers buffers"

# Branch trees
# Below its trunk each region gets a tree of clkbuf_16 built level by level: the sinks
# are grouped as the fine gates are, up to the 110 fF that a clkbuf_16 drives within the
# slew limit and over at most 700 um (half perimeter), each group gets a buffer at its
# centre, and the buffers are grouped in turn until the trunk can drive them. Buffers
# that drive only buffers take up to 300 fF over at most a trunk step, as a trunk hop
# does, since the slew limit binds at the registers and each level costs about 0.45 ns
# at ss. Every sink of a region thus sits at the same depth, and nothing is built
# between a fine gate and its flops.
proc ::build_tree {net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set nodes [clock_sinks $net]
    set level 0
    set load $::leaf_load
    set span 700.0
    while {[group_load $nodes] > $load || [group_span $nodes] > $span} {
        set groups [split_sinks $nodes $load $span]
        if {$level > 0 && [llength $groups] == [llength $nodes]} {
            break
        }
        incr level
        set index 0
        set next {}
        foreach group $groups {
            incr index
            set name [$net getName]_tree${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set group_net [odb::dbNet_create $block ${name}_out]
            $group_net setSigType CLOCK
            foreach sink $group {
                $sink disconnect
                $sink connect $group_net
            }
            [$buffer findITerm X] connect $group_net
            [$buffer findITerm A] connect $net
            $buffer setLocation {*}[off_macros [sink_centre $group]]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
        }
        set nodes $next
        set load 0.300
        set span [expr {$::trunk_step / double($dbu)}]
    }
    return $level
}

set levels [dict create]
foreach net $region_nets {
    dict lappend levels [build_tree $net] [$net getName]
}
dict for {depth nets} $levels {
    utl::report "Region trees of $depth levels: [llength $nets]"
}

global_connect
detailed_placement
foreach gate $root_gates {
    $gate setPlacementStatus LOCKED
}
foreach port_name [dict keys $stacked] {
    set buffer [$block findInst ${port_name}_registers_buffer]
    if {$buffer ne "NULL"} {
        $buffer setPlacementStatus LOCKED
    }
}

# The tree builder's nets
# Only the ports' ungated registers are left to the tree builder.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
