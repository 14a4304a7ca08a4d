# Macro placement by the plan's map, with soft blockages at the channel mouths

source [file join [file dirname [info script]] floorplan_map.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set macros [find_map_macros]
set geometry [map_geometry $core_box $macros]

foreach name {vertical_channel horizontal_channel} {
    if {[dict get $geometry $name] < $::min_channel} {
        utl::error FLW 910 "[string map {_ " "} $name] of [format %.1f [dict get $geometry $name]] um is under $::min_channel um"
    }
}
utl::report [format "Margins %.1f um, vertical channels %.1f um, strips %.1f um, horizontal channels %.1f um" \
    [dict get $geometry margin] [dict get $geometry vertical_channel] \
    [dict get $geometry strip] [dict get $geometry horizontal_channel]]

# Router access grid for the macro columns
# The global router's tiles are 6.9 um (15 met2 pitches), and it takes every track of a
# tile that a macro obstruction touches as blocked. The SRAMs' obstructions end 0.62 um
# below their top edge and their north pins fill the top 1.06 um, so with the top edge
# 0.6 um above a tile line the obstruction stays in the tile below while the pins lie in
# the free tile above. With 1.5 or 0.8 um the tile row along every top edge had no
# vertical tracks, which left 600 to 1,400 overflow at 30% (runs R33 to R36). The west
# edge goes to a met2 pitch.
set top_grid 6.9
set top_offset 0.6
set x_grid 0.46

foreach row $::macro_map row_sides $::data_edge_side row_top [dict get $geometry row_top] \
    row_height [dict get $geometry row_heights] {
    foreach wrapper $row data_side $row_sides control_side $::control_edge_side \
        column_x [dict get $geometry column_x] column_width [dict get $geometry column_widths] {
        set inst [dict get $macros $wrapper]
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]

        # orientation from the LEF's pin edges
        set orientation ""
        foreach candidate {R0 MX MY R180} {
            if {[pin_side $master $::data_pin_pattern $candidate] eq $data_side &&
                [pin_side $master $::control_pin_pattern $candidate] eq $control_side} {
                set orientation $candidate
                break
            }
        }
        if {$orientation eq ""} {
            utl::error FLW 911 "[$master getName] has no orientation with data pins $data_side and control pins $control_side"
        }

        # centred in its map slot, then snapped to the access grid
        set x [expr {$column_x + ($column_width - $width) / 2}]
        set top [expr {$row_top - ($row_height - $height) / 2}]
        set x [expr {round($x / $x_grid) * $x_grid}]
        set top [expr {floor(($top - $top_offset) / $top_grid) * $top_grid + $top_offset}]
        set y [expr {$top - $height}]

        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        utl::report [format "%-12s %-34s %-4s at %8.2f %8.2f" $wrapper [$master getName] $orientation $x $y]
    }
}

# Soft blockages at the channel mouths
# Both ends of each horizontal channel, where it meets a vertical channel or a side
# margin, are kept free of logic during global placement, so the wires that turn into the
# channel find room. Buffers may still go there.
set column_x [dict get $geometry column_x]
set column_widths [dict get $geometry column_widths]
set row_top [dict get $geometry row_top]
set row_heights [dict get $geometry row_heights]
set openings [list [lindex $core_box 0]]
foreach x $column_x width $column_widths {
    lappend openings $x [expr {$x + $width}]
}
lappend openings [lindex $core_box 2]
foreach channel {0 1} {
    set channel_top [expr {[lindex $row_top $channel] - [lindex $row_heights $channel]}]
    set channel_bottom [lindex $row_top [expr {$channel + 1}]]
    foreach {west east} $openings {
        create_blockage -region [list $west $channel_bottom $east $channel_top] -soft
    }
}
