# Whether a round's extracted timing leaves anything for another round to repair
# Arguments: the round's timing summaries at slow and at fast (eco_report.tcl)
# Exits 0 when no setup or hold endpoint fails and no pin is over a slew or capacitance
# limit at either corner, 1 otherwise, and 2 when a summary lacks a figure.

set left {}
foreach path $argv {
    set channel [open $path r]
    set figures [string trim [read $channel]]
    close $channel
    foreach key {corner setup_slack hold_slack slew_violations capacitance_violations} {
        if {![dict exists $figures $key]} {
            puts stderr "ECO: $path has no $key"
            exit 2
        }
    }
    set corner [dict get $figures corner]
    foreach key {setup_slack hold_slack} {
        if {[dict get $figures $key] < 0} {
            lappend left "$corner $key [dict get $figures $key]"
        }
    }
    foreach key {slew_violations capacitance_violations} {
        if {[dict get $figures $key] > 0} {
            lappend left "$corner $key [dict get $figures $key]"
        }
    }
}
if {[llength $left]} {
    puts "ECO: left to repair: [join $left {, }]"
    exit 1
}
puts "ECO: nothing left to repair"
exit 0
