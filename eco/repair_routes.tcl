# Repair of the violations left after the respin's routing sessions, with every net in place
# Environment: SCRATCH (prefix of the change session's database and of the wires
# written back), DRC_REPORT, FLOW_SCRIPTS, VIA_IN_PIN_MIN_LAYER, VIA_IN_PIN_MAX_LAYER
#
# The routing sessions hold every net that they do not route, so a violation between
# two nets of the base that a session took up can only be repaired by taking up more
# nets, and each of those can meet another held net. Here no net is held (a special
# copy of the clock nets' wires alone gave 2,848 spacing violations on R46's clean
# base, most of them between other nets). Run on a whole routed database, the detailed
# router checks every net and reroutes only the nets in the regions that hold a
# violation. The change session takes back the wires of the nets that it rewrote.

source [file join [file dirname [info script]] respin.tcl]

# The database and not a DEF, since it keeps the global routes of the base's nets,
# without which the router stops (DRT-0626).
read_db $::env(SCRATCH).repair.odb
set block [ord::get_db_block]
write_def $::env(SCRATCH).repair.def

# Fillers out, as in the routing sessions
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Default rule on the tree's root nets
# The tree builder gave its six root nets a rule of double spacing (CTS_NDR_*). The
# base's router left nine places where a neighbour or a rail stands closer than that,
# which the kit's rules allow, and under the rule this repair rerouted three clock nets
# and two of their neighbours on the clean base.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

detailed_route -output_drc $::env(DRC_REPORT) -verbose 1 \
    -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) \
    -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) -min_access_points $::min_access_points \
    -droute_end_iter $::end_iteration

# Nets that the router moved
# Each net's entry in the DEF's NETS section, its routing with its patches, is compared
# with the one that came in.
proc def_nets {file} {
    set entries [dict create]
    set channel [open $file r]
    set in_nets 0
    set name ""
    set entry ""
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> next]} {
            set name $next
            set entry ""
        }
        append entry [string trim $line] " "
        if {[string match "*;" [string trim $line]]} {
            dict set entries $name $entry
        }
    }
    close $channel
    if {!$in_nets} {
        utl::error FLW 966 "no NETS section in $file"
    }
    return $entries
}

write_def $::env(SCRATCH).repaired.def
set before [def_nets $::env(SCRATCH).repair.def]
set after [def_nets $::env(SCRATCH).repaired.def]
set patches [def_patches $::env(SCRATCH).repaired.def]
set wires [dict create]
dict for {def_name entry} $after {
    set net [report_net $def_name]
    if {[dict exists $before $def_name] && [dict get $before $def_name] eq $entry} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 965 "[$net getName] lost its wire in the repair"
    }
    set items [named_items [wire_items $net]]
    if {[dict exists $patches [$net getName]]} {
        lappend items {*}[dict get $patches [$net getName]]
    }
    dict set wires [$net getName] $items
}
set channel [open $::env(SCRATCH).repair.wires w]
puts $channel $wires
close $channel
utl::report "Nets rerouted in the repair: [join [dict keys $wires] {, }]"
