# Checks on the ECO's routed database
# Environment: ODB, DRC_REPORT, ANTENNA_REPORT

read_db $::env(ODB)
set block [ord::get_db_block]
set failures {}

# Router's violations
# The detailed router writes its report even when it is empty, one "violation type"
# line for each violation left.
if {![file exists $::env(DRC_REPORT)]} {
    utl::error FLW 1 "no detailed routing report $::env(DRC_REPORT)"
}
set channel [open $::env(DRC_REPORT) r]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$drc_count} {
    lappend failures "$drc_count routing violations"
}

# Antennas
set antenna_count [check_antennas -report_file $::env(ANTENNA_REPORT)]
if {$antenna_count} {
    lappend failures "$antenna_count nets over the antenna ratio"
}

# Signal nets without wires
set unrouted 0
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] ni {POWER GROUND} && $pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    lappend failures "$unrouted signal nets without wires"
}

# Fillers and supplies
set fillers 0
set unpowered 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        incr fillers
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
            break
        }
    }
}
if {!$fillers} {
    lappend failures "no filler cells"
}
if {$unpowered} {
    lappend failures "$unpowered cells with a supply pin unconnected"
}

utl::report "ECO check: $drc_count routing violations, $antenna_count antenna nets,\
    $unrouted unrouted nets, $fillers fillers, $unpowered cells without supply"
if {[llength $failures]} {
    utl::error FLW 2 "ECO check failed: [join $failures {, }]"
}
