# After global routing: repair, antennas

# Repair on the global routes
# The flow's own repair stops when the incremental route of the changed nets leaves any
# overflow, and after R43's repair it did (GRT-0116). Here the incremental routes may
# overflow, and the nets through overflowed tiles are then routed again until none is
# left; a database with overflow is refused by detailed routing (R44's first try, six
# tiles over by one). Routing every net again instead cleared the overflow on R43, but
# took clock trunks round the channels (3.5 ns on one busy trunk) and left setup at
# -1.71 ns and hold at -2.75 ns.
proc route_changed_nets {} {
    set report $::env(REPORTS_DIR)/congestion.rpt
    file delete $report
    tee -variable output {global_route -end_incremental -allow_congestion}
    set block [ord::get_db_block]
    for {set round 1} {[string match *GRT-0115* $output]} {incr round} {
        if {$round > 5 || ![file exists $report]} {
            utl::error FLW 20 "overflow left after the incremental routes of the repair"
        }
        set channel [open $report r]
        set text [read $channel]
        close $channel
        set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
        set overflow 0
        foreach {match tiles} [regexp -all -inline {overflow:(\d+)} $text] {
            incr overflow $tiles
        }
        utl::report "Round $round: overflow $overflow in the incremental route, [llength $names] nets routed again"
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet [string range $name 4 end]]
            # Clock nets keep their routes, as a detour of a trunk moves the tree.
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set iterm [lindex [$net getITerms] 0]
            if {$iterm eq ""} {
                continue
            }
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $net setDoNotTouch $held
        }
        file delete $report
        tee -variable output {global_route -end_incremental -allow_congestion}
    }
}

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
route_changed_nets

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
route_changed_nets

estimate_parasitics -global_routing
foreach corner {slow fast} {
    utl::report [format "After the repair at global routing, %s corner: setup %.3f ns, hold %.3f ns" \
        $corner [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -violators

# Antennas
# The margin leaves room for the detailed router's longer wires. The SRAM inputs carry a
# gate area in the flow's copy of their LEF, so nets into them are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Trunks back to the default rule, for the detailed router
foreach name $::clock_trunks {
    [[ord::get_db_block] findNet $name] setNonDefaultRule NULL
}
