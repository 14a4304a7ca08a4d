# Routing of the respin's changed nets, with every other net held
# Environment: SCRATCH (prefix of the change session's DEF, changed-net list and the
# wires written back), DRC_REPORT, TECH_LEF, SC_LEF, ADDITIONAL_LEFS, FLOW_SCRIPTS,
# VIA_IN_PIN_MIN_LAYER, VIA_IN_PIN_MAX_LAYER
# The change session (eco/respin.tcl, finish_eco) starts this session, reads the wires
# back and writes the respin's database.

source [file join [file dirname [info script]] respin.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(SCRATCH).def

# Filler cells out of this session
# The base is routed before its fillers are placed, and its pin access was found
# without them. Beside fillers the router found no access point on the S pins of two
# spare MUX2s (DRT-1231, variant two on R45B). Only wires go back to the change
# session, whose fillers stay as they are.
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
utl::report "Fillers left out of the routing session: $fillers"
source [file join $::env(FLOW_SCRIPTS) routed_settings.tcl]

# No capacity held back
# The flow's layer adjustments keep room for the detailed router in a full route. Here
# every other wire is a real obstacle already, and with 10% held back on met2 a gcell
# with one free track had none (GRT-0116 on spare_11_7_low, variant two of R46).
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0
}

set block [ord::get_db_block]
set channel [open $::env(SCRATCH).nets r]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 974 "no changed net $name in $::env(SCRATCH).def"
    }
    touch $net
    # A net of the base that joins the routed nets after a session is routed again
    # whole. Left in place, its wire met the new one (spacing violations inside
    # spare_7_7_low that four sessions did not clear, variant two on R46).
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $channel

# Branches
# A net of the base that the change session routes as a branch (finish_eco) stays held,
# and its new pins go onto a branch net with the net's driver, or with its pin nearest
# to them if a port drives it or the router did not reach the driver (the reset net
# that change two joins, R46). The router lands on that pin's li1 beside the held via.
# Back in the change session every pin is on the net again and the branch's wire joins
# the net's. The antenna check sees the branch's metal apart from the net's, so a
# branch to a load had no diffusion and broke the ratio (remainder_zero_7[3], variant
# one on R46).
set channel [open $::env(SCRATCH).branches r]
set branches [read $channel]
close $channel
set ::branch_of [dict create]
set count 0
foreach branch $branches {
    lassign $branch name pins anchor
    set net [$block findNet $name]
    set xs 0
    set ys 0
    foreach pin_name $pins {
        set box [[$block findITerm $pin_name] getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$xs / [llength $pins]}]
    set y [expr {$ys / [llength $pins]}]
    set nearest ""
    set driver [net_driver $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getName] in $pins || ($driver ne "" && ($anchor eq "load") == ($iterm eq $driver))} {
            continue
        }
        set box [$iterm getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest eq "" || $d < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $d
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 981 "$name has no pin of its own for a branch"
    }
    incr count
    set branch [odb::dbNet_create $block respin_branch_$count]
    $branch setSigType SIGNAL
    foreach iterm [concat [lmap pin_name $pins {$block findITerm $pin_name}] [list $nearest]] {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set ::branch_of [$branch getName] $name
    touch $branch
    utl::report [format "Branch %s: %s to %s of %s, %.1f um" [$branch getName] [join $pins {, }] \
        [$nearest getName] $name [expr {$nearest_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# The held copies take the patches too, or the router counts every held net whose
# minimum area rests on a patch as a violation and takes its neighbours up.
hold_nets [def_patches $::env(SCRATCH).def]

# Antennas by metal alone
# A jumper put in after detailed routing changes nothing, since the router keeps the
# wires it has (4 nets in the first run of change two), so a changed net that still
# breaks the rule loses its wires and is routed again with new jumpers.
route_globally
route_held $::env(DRC_REPORT)

# Antenna rounds on a clean route only
# Each round is a whole detailed route of the changed nets, and with violations left
# around held nets the router ran all 64 iterations at up to 6 minutes each (variant two
# on R46). While more routing sessions may follow, a route with violations goes back to
# the change session as it is, and the antenna rounds wait for a clean one or the last.
set channel [open $::env(DRC_REPORT) r]
set clean [expr {[regexp -all {violation type} [read $channel]] == 0}]
close $channel
set last [expr {[info exists ::env(LAST_SESSION)] && $::env(LAST_SESSION)}]
set report [file rootname $::env(DRC_REPORT)]_antennas.txt
for {set round 1} {[check_antennas -report_file $report] && $round <= 3 && ($clean || $last)} {incr round} {
    set violating {}
    set channel [open $report r]
    foreach name [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
        if {![string match "Net: *" $name]} {
            lappend violating [$block findNet $name]
        }
    }
    close $channel
    utl::report "Antenna round $round: [llength $violating] nets over the ratio"
    foreach net $violating {
        if {![dict exists $::eco_nets [$net getName]]} {
            utl::error FLW 975 "held net [$net getName] over the antenna ratio"
        }
    }

    # Rounds on met1 to met3
    # A net over the ratio runs on met3 onto its gate while met4 joins it to its driver
    # (respin_overload_6 at 457 against 400, routed around held wires, run V2i). Routed
    # on met1 to met3 alone, its metal meets the driver's diffusion by met3. Every other
    # changed net is held for the round with its wire and patches and given back after
    # it, and met4's capacity is taken away in the global route. A routing layer range
    # of met1 to met3 is refused, since the SRAM pins on met4 lie above it (GRT-0029).
    write_def $::env(SCRATCH).round.def
    set round_patches [def_patches $::env(SCRATCH).round.def]
    set ::round_held [dict create]
    foreach net [dict values $::eco_nets] {
        if {$net ni $violating && [$net getWire] ne "NULL"} {
            set items [named_items [wire_items $net]]
            if {[dict exists $round_patches [$net getName]]} {
                lappend items {*}[dict get $round_patches [$net getName]]
            }
            dict set ::round_held [$net getName] $items
            hold_net $net $round_patches
        }
    }
    foreach net $violating {
        odb::dbWire_destroy [$net getWire]
    }
    set_global_routing_layer_adjustment met4 1.0
    route_globally
    route_held $::env(DRC_REPORT)
    set_global_routing_layer_adjustment met4 0
    dict for {name items} $::round_held {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        write_wire $net $items
    }
    set ::round_held [dict create]
}

# Nets still over the ratio, for the change session
set over {}
if {[file exists $report]} {
    set channel [open $report r]
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
        lappend over $name
    }
    close $channel
}
set channel [open $::env(SCRATCH).antenna w]
puts $channel [join $over "\n"]
close $channel

# Wires of the changed nets and of the branches, by the net that each branch joins,
# for the change session
# The router's patches go with them. Without them sign-off found 8 met3 areas under the
# minimum on variant one of R46.
write_def $::env(SCRATCH).routed.def
set patches [def_patches $::env(SCRATCH).routed.def]

set wires [dict create]
set branch_wires [dict create]
foreach net [dict values $::eco_nets] {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set items [named_items [wire_items $net]]
    if {[dict exists $patches [$net getName]]} {
        lappend items {*}[dict get $patches [$net getName]]
    }
    if {[dict exists $::branch_of [$net getName]]} {
        dict lappend branch_wires [dict get $::branch_of [$net getName]] {*}$items
    } else {
        dict set wires [$net getName] $items
    }
}
set channel [open $::env(SCRATCH).wires w]
puts $channel [list $wires $branch_wires]
close $channel
utl::report "Wires of [dict size $wires] changed nets and branches to [dict size $branch_wires] nets written"
