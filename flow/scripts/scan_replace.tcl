# Scan flops, and scan_en on the test enable of every clock gate from synthesis

# The dead-logic sweep is over, so the respin flops that floorplan_start.tcl kept are
# released: scan replacement and the clock tree refuse dont_touch cells.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_fft_butterfly/remainder_zero_7*} [$inst getName]] ||
        [string match {u_eq_slicer/overload_3*} [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

scan_replace

# Synthesis ties SCE low on the clock gates it infers from register enables. Each
# such SCE moves to scan_en, so that shift mode opens every gate, and a tie cell
# left without loads goes away.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set moved 0
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq ""} {
        utl::error FLW 930 "[$inst getName] has SCE on [$net getName], neither scan_en nor a tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
utl::report "Clock gates moved onto scan_en: $moved, tie cells removed: $removed"

# Constraints read again
# scan_replace rebuilds every flop, and exceptions that named a flop or one of its
# pins are left without it, some as bare set_max_delay. Timing is cleared and the SDC
# read afresh on the scan netlist.
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)

# Utilization with scan flops, by the plan's definition
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
utl::report [format "Cell area after scan_replace %.0f um2, utilization %.1f%%" \
    $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}]]
