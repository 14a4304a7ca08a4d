# Overflowed tiles of a global-routing congestion report, by the zone of the floorplan
# that holds them and by the units of the nets behind them
# Usage: ODB=db REPORT=congestion.rpt openroad -exit scripts/congestion_zones.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        regexp {^(u_[a-z0-9_]+)} [$inst getName] -> name
        lappend macros [list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# Bands between the macro rows, north to south
set edges [list $core_y1]
foreach macro [lsort -real -decreasing -index 4 $macros] {
    lassign $macro name x0 y0 x1 y1
    if {$y1 < [lindex $edges end] - 1.0} {
        lappend edges $y1 $y0
    } else {
        lset edges end [expr {min([lindex $edges end], $y0)}]
    }
}
lappend edges $core_y0
set band_names {north_strip row1 channel1 row2 channel2 row3 south_strip}

proc zone_of {x y} {
    global macros edges band_names
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return "over $name"
        }
    }
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        if {$y >= [lindex $edges [expr {$index + 1}]]} {
            set band [lindex $band_names $index]
            return [expr {[string match row* $band] ? "beside the macros of $band" : $band}]
        }
    }
    return south_strip
}

set channel [open $::env(REPORT) r]
set kind ""
set units {}
set tiles 0
while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (\w+)} $line -> kind]} {
        continue
    }
    if {[regexp {srcs: (.*)$} $line -> sources]} {
        set units {}
        foreach source $sources {
            if {![regexp {^net:(u_[a-z0-9_]+?)/} $source -> unit]} {
                set unit top
            }
            lappend units $unit
        }
        continue
    }
    if {[regexp {overflow:(\d+)} $line -> overflow]} {
        continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set zone [zone_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        incr tiles
        dict incr zone_tiles "$zone, [string tolower $kind]"
        dict incr zone_overflow "$zone, [string tolower $kind]" $overflow
        foreach unit [lsort -unique $units] {
            dict incr unit_tiles $unit
        }
    }
}
close $channel
if {!$tiles} {
    puts "congestion_zones: no overflowed tile in $::env(REPORT)"
    exit 1
}

puts "overflowed tiles: $tiles"
puts "zone, direction: tiles, overflow"
foreach zone [lsort [dict keys $zone_tiles]] {
    puts [format "  %-44s %6d %6d" $zone [dict get $zone_tiles $zone] [dict get $zone_overflow $zone]]
}
puts "units with nets in overflowed tiles: tiles"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $unit_tiles] {
    puts [format "  %-20s %6d" $unit $count]
}
