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

set block [ord::get_db_block]
set channel [open $::env(SCRATCH).nets r]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 974 "no changed net $name in $::env(SCRATCH).def"
    }
    touch $net
}
close $channel

# Global routes of the changed nets
# Held nets are special for the global router too, which routes the changed nets alone
# and counts the held wires as obstacles.
hold_nets
global_route
release_nets

# Antennas by metal alone
# No diode may be added, so jumpers to a higher layer go into the global routes of the
# changed nets before detailed routing. A jumper put in after detailed routing changes
# nothing, since the router keeps the wires it has (4 nets in the first run of change
# two), so a net that still breaks the rule loses its wires and is routed again the
# same way.
repair_antennas -jumper_only
route_held $::env(DRC_REPORT)
set report [file rootname $::env(DRC_REPORT)]_antennas.txt
for {set round 1} {[check_antennas -report_file $report] && $round <= 3} {incr round} {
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
        route_again $net
    }
    repair_antennas -jumper_only
    route_held $::env(DRC_REPORT)
}

# Wires of the changed nets for the change session
set wires [dict create]
foreach net [dict values $::eco_nets] {
    if {[$net getWire] ne "NULL"} {
        dict set wires [$net getName] [named_items [wire_items $net]]
    }
}
set channel [open $::env(SCRATCH).wires w]
puts $channel $wires
close $channel
utl::report "Wires of [dict size $wires] changed nets written"
