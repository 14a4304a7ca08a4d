# Core and die sized from the synthesized cell area at the planned utilization

source [file join [file dirname [info script]] floorplan_map.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cell area with every flop counted as its scan twin, which scan_replace swaps in
# after the floorplan. Taps, fill and tree buffers do not exist yet.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library flop]} {
        set twin [$db findMaster ${library}s$flop]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Scale the gaps of the macro map until the free core area is cell_area / utilization
# Width and height grow as (columns + 220 k) and (rows + 290 k), with k = 1 at the shares.
set macros [find_map_macros]
set probe [map_geometry {0 0 0 0} $macros]
set columns [tcl::mathop::+ {*}[dict get $probe column_widths]]
set rows [tcl::mathop::+ {*}[dict get $probe row_heights]]
set width_gaps [expr {2 * $::margin_share + 2 * $::vertical_channel_share}]
set height_gaps [expr {2 * $::strip_share + 2 * $::horizontal_channel_share}]
set utilization [expr {$::env(CELL_UTILIZATION) / 100.0}]
set target [expr {$macro_area + $cell_area / $utilization}]
set a [expr {$width_gaps * $height_gaps}]
set b [expr {$columns * $height_gaps + $rows * $width_gaps}]
set c [expr {$columns * $rows - $target}]
set scale [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Channels narrower than the minimum would starve the router, so the core is then
# kept at the minimum and the utilization falls below the plan.
set narrowest [expr {min($::vertical_channel_share, $::horizontal_channel_share) * $scale}]
if {$narrowest < $::min_channel} {
    utl::warn FLW 901 "channels at $::env(CELL_UTILIZATION)% would be [format %.1f $narrowest] um, kept at $::min_channel um"
    set scale [expr {$::min_channel / min($::vertical_channel_share, $::horizontal_channel_share)}]
}

# Round the core to whole sites and rows
set site_width 0.46
set row_height 2.72
set core_width [expr {ceil(($columns + $width_gaps * $scale) / $site_width) * $site_width}]
set core_height [expr {ceil(($rows + $height_gaps * $scale) / $row_height) * $row_height}]
set aspect [expr {$core_width / $core_height}]
if {$aspect > 1.4 || $aspect < 1 / 1.4} {
    utl::error FLW 902 "core aspect [format %.2f $aspect] is beyond 1.4"
}

set x0 $::core_offset_x
set y0 $::core_offset_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$x1 + $x0}] [expr {$y1 + $y0}]]

set free_area [expr {$core_width * $core_height - $macro_area}]
utl::report "Cell area with scan flops [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
utl::report "Core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.2f $aspect], utilization [format %.1f [expr {100 * $cell_area / $free_area}]]%"
utl::report "CORE_AREA $::env(CORE_AREA)"
utl::report "DIE_AREA $::env(DIE_AREA)"
