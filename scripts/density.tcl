# Cell density of the west, centre and east regions of a placed database

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/sky130hd/ouray_mer/base/3_place.odb"}]
set limit_pct 51.0

if {![file readable $odb_file]} {
    puts "density: cannot read $odb_file"
    exit 1
}
read_db $odb_file
source [file join [file dirname [info script]] .. flow scripts floorplan_map.tcl]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Region edges in the middle of the two vertical channels
set macros [find_map_macros]
set column_west {}
set column_east {}
foreach column {0 1 2} {
    set west_edge {}
    set east_edge {}
    foreach row $::macro_map {
        set box [[dict get $macros [lindex $row $column]] getBBox]
        lappend west_edge [$box xMin]
        lappend east_edge [$box xMax]
    }
    lappend column_west [tcl::mathfunc::min {*}$west_edge]
    lappend column_east [tcl::mathfunc::max {*}$east_edge]
}
set edges [list [$core xMin]]
foreach column {0 1} {
    set channel_west [lindex $column_east $column]
    set channel_east [lindex $column_west [expr {$column + 1}]]
    if {$channel_east <= $channel_west} {
        puts "density: FAIL macro columns $column and [expr {$column + 1}] overlap, no regions"
        exit 1
    }
    lappend edges [expr {($channel_west + $channel_east) / 2}]
}
lappend edges [$core xMax]
set regions {west centre east}

proc region_of {x} {
    global edges
    for {set index 0} {$index < 3} {incr index} {
        if {$x < [lindex $edges [expr {$index + 1}]]} {
            return $index
        }
    }
    return 2
}

# Free area, the region less its macros as in the plan's utilization
set free {}
for {set index 0} {$index < 3} {incr index} {
    set x0 [lindex $edges $index]
    set x1 [lindex $edges [expr {$index + 1}]]
    set area [expr {($x1 - $x0) * double([$core dy])}]
    foreach inst [dict values $macros] {
        set box [$inst getBBox]
        set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        if {$overlap > 0} {
            set area [expr {$area - $overlap * double([$box getDY])}]
        }
    }
    lappend free [expr {$area / ($dbu * $dbu)}]
}

# Cells by their centre, taps and fill left out
set cell_area {0.0 0.0 0.0}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set index [region_of [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    lset cell_area $index [expr {[lindex $cell_area $index] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
if {$unplaced} {
    puts "density: FAIL $unplaced cells are not placed in $odb_file"
    exit 1
}

set misses 0
foreach index {0 1 2} name $regions {
    set area [lindex $free $index]
    if {$area <= 0} {
        puts "density: FAIL the $name region has no free area"
        exit 1
    }
    set density [expr {100.0 * [lindex $cell_area $index] / $area}]
    puts [format "density: %-6s x %7.1f to %7.1f um, cells %8.0f um2 over %8.0f um2 free, %.1f%% (limit %.0f%%)" \
        $name [expr {[lindex $edges $index] / $dbu}] [expr {[lindex $edges [expr {$index + 1}]] / $dbu}] \
        [lindex $cell_area $index] $area $density $limit_pct]
    if {$density > $limit_pct} {
        incr misses
    }
}
if {$misses} {
    puts "density: FAIL $misses regions over $limit_pct% in $odb_file"
    exit 1
}
puts "density: PASS $odb_file"
