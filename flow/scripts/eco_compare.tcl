# Timing before and after the ECO, and a failure if any of it got worse
# Arguments: table file, then the summaries before and after at slow and at fast

lassign $argv table before_slow after_slow before_fast after_fast

proc read_summary {path} {
    set channel [open $path r]
    set figures [string trim [read $channel]]
    close $channel
    return $figures
}

set rows {
    slow setup_slack "setup worst slack (ns)"
    slow setup_tns "setup TNS (ns)"
    slow setup_endpoints "setup violating endpoints"
    slow hold_slack "hold worst slack (ns)"
    slow hold_tns "hold TNS (ns)"
    slow hold_endpoints "hold violating endpoints"
    fast hold_slack "hold worst slack (ns)"
    fast hold_tns "hold TNS (ns)"
    fast hold_endpoints "hold violating endpoints"
    slow slew_violations "pins over the slew limit"
    slow capacitance_violations "pins over the capacitance limit"
    fast slew_violations "pins over the slew limit"
    fast capacitance_violations "pins over the capacitance limit"
}
set summaries [dict create \
    slow [list [read_summary $before_slow] [read_summary $after_slow]] \
    fast [list [read_summary $before_fast] [read_summary $after_fast]]]

# A slack counts as worse only while it is negative, every count when it grows.
set lines [list [format "%-6s %-32s %10s %10s" corner figure before after]]
set worse {}
foreach {corner key title} $rows {
    lassign [dict get $summaries $corner] before after
    set old [dict get $before $key]
    set new [dict get $after $key]
    lappend lines [format "%-6s %-32s %10s %10s" $corner $title $old $new]
    if {[string match *_slack $key]} {
        set got_worse [expr {$new < $old && $new < 0}]
    } elseif {[string match *_tns $key]} {
        set got_worse [expr {$new < $old}]
    } else {
        set got_worse [expr {$new > $old}]
    }
    if {$got_worse} {
        lappend worse "$corner $title ($old to $new)"
    }
}

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $worse]} {
    puts stderr "ECO timing got worse: [join $worse {, }]"
    exit 1
}
