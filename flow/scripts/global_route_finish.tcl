# After global routing: repair, routing again, antennas

# Repair on the global routes
# The flow's own repair routes only the changed nets again, and in run R43 that
# incremental route ran out of tracks after 1,900 new buffers (GRT-0116). Here the
# incremental routes may overflow, and every net is then routed again with the
# congestion iterations.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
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
