# After global routing: repair, antennas

# Repair on the global routes
# The flow's own repair stops when the incremental route of the changed nets leaves any
# overflow, and after R43's repair it did (GRT-0116). Here the incremental routes may
# overflow, and what they leave is counted for the detailed router. Routing every net
# again instead cleared the overflow on R43, but took clock trunks round the channels
# (3.5 ns on one busy trunk) and left setup at -1.71 ns and hold at -2.75 ns.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

set overflow 0
set report $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
if {[file exists $report]} {
    set channel [open $report r]
    foreach {match tiles} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
        incr overflow $tiles
    }
    close $channel
}
utl::report "Overflow after the repair at global routing: $overflow"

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
