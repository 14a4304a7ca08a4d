# Timing of a routed database at one corner, on its extracted parasitics
# Environment: ODB, SDC, LIBERTY, SPEF, CORNER, SUMMARY, PATHS

# One corner a session, as sign-off times it
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The port budgets are taken from the mean clock arrival at the registers when the SDC
# is read, so the wires must be known by then.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set figures [list corner $::env(CORNER) \
    setup_slack [format %.3f [sta::worst_slack -max]] \
    setup_tns [format %.3f [sta::total_negative_slack -max]] \
    setup_endpoints [sta::endpoint_violation_count max] \
    hold_slack [format %.3f [sta::worst_slack -min]] \
    hold_tns [format %.3f [sta::total_negative_slack -min]] \
    hold_endpoints [sta::endpoint_violation_count min] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count]]

set channel [open $::env(SUMMARY) w]
puts $channel $figures
close $channel
utl::report "Timing at $::env(CORNER): $figures"

# Worst paths and limits
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $::env(PATHS)
report_check_types -max_slew -max_capacitance -violators >> $::env(PATHS)
