# Setup path between two pins of a routed database at one corner, on its extracted
# parasitics, in the same way as the timing ECO's reports (flow/scripts/eco_report.tcl)
# Environment: ODB, SDC, LIBERTY, SPEF, FROM, TO
# Prints the worst setup path from FROM to TO and its slack. It fails if no path joins
# them, so that a misspelt pin is never read as a met path.

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set from [get_pins -quiet $::env(FROM)]
set to [get_pins -quiet $::env(TO)]
if {$from eq "" || $to eq ""} {
    utl::error FLW 958 "no pin [expr {$from eq "" ? $::env(FROM) : $::env(TO)}]"
}
set paths [find_timing_paths -from $from -to $to -path_delay max]
if {![llength $paths]} {
    utl::error FLW 957 "no setup path from $::env(FROM) to $::env(TO)"
}
# The slack is read before the report, which frees the path ends that it was given.
set slack [get_property [lindex $paths 0] slack]
report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
utl::report [format "Setup slack from %s to %s: %.3f ns" $::env(FROM) $::env(TO) $slack]
