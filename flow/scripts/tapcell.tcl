# Taps, with rows cut back by the macro halo so that no cell sits against a macro

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

# Halo blockages
# The global placer does not see the cut rows and put a few hundred cells into each
# halo, which legalization then moved away, so each halo is also a hard blockage.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
        [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
}

# Pockets beside the macros
# The placer reads a wire across a macro at its straight length, but the router must go
# round through a channel. Cells in the side margins beside the macros and in the
# vertical channels of the middle row were wired straight across rx and twiddle in
# global routing, so the margins take almost no cells there, except for the clock roots
# at mid-height on the west edge, and the middle row's vertical channels only a few, for
# the macros' control pins. The blockages come after the taps, which must stay on rows.
source [file join [file dirname [info script]] floorplan_map.tcl]
set block [ord::get_db_block]
set margin_density [expr {[info exists ::env(MARGIN_DENSITY)] ? $::env(MARGIN_DENSITY) : 5}]
set middle_channel_density [expr {[info exists ::env(MIDDLE_CHANNEL_DENSITY)] ? $::env(MIDDLE_CHANNEL_DENSITY) : 30}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set macros [find_map_macros]

proc microns_box {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set mid_height [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set clock_window 40.0
foreach row $::macro_map {
    lassign [microns_box [dict get $macros [lindex $row 0]]] x0 y0 x1 y1
    if {$y0 < $mid_height && $y1 > $mid_height} {
        create_blockage -region [list $core_x0 $y0 $x0 [expr {$mid_height - $clock_window}]] -max_density $margin_density
        create_blockage -region [list $core_x0 [expr {$mid_height + $clock_window}] $x0 $y1] -max_density $margin_density
    } else {
        create_blockage -region [list $core_x0 $y0 $x0 $y1] -max_density $margin_density
    }
    lassign [microns_box [dict get $macros [lindex $row 2]]] x0 y0 x1 y1
    create_blockage -region [list $x1 $y0 $core_x1 $y1] -max_density $margin_density
}

set middle [lindex $::macro_map 1]
foreach column {0 1} {
    lassign [microns_box [dict get $macros [lindex $middle $column]]] west_x0 west_y0 west_x1 west_y1
    lassign [microns_box [dict get $macros [lindex $middle [expr {$column + 1}]]]] east_x0 east_y0 east_x1 east_y1
    create_blockage -region [list $west_x1 [expr {max($west_y0, $east_y0)}] $east_x0 [expr {min($west_y1, $east_y1)}]] \
        -max_density $middle_channel_density
}
