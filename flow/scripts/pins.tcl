# Pins by interface: streams in on the west edge, results out on the east edge

source [file join [file dirname [info script]] floorplan_map.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set geometry [map_geometry $core_box [find_map_macros]]
set row_top [dict get $geometry row_top]
set row_heights [dict get $geometry row_heights]

# Channel mouths along the west and east edges
# Pins sit where the horizontal channels and the strips meet the edge, so that their
# wires run straight along a channel instead of along the narrow margins beside the macros.
set north_bottom [expr {[lindex $row_top 0] - [lindex $row_heights 0]}]
set middle_top [lindex $row_top 1]
set middle_bottom [expr {$middle_top - [lindex $row_heights 1]}]
set south_top [lindex $row_top 2]
set south_bottom [expr {$south_top - [lindex $row_heights 2]}]

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

proc band {side low high} {
    return [format "%s:%.2f-%.2f" $side $low $high]
}

# Port groups
set estimate [concat [ports {^s_chn_tdata\[([0-9]|[12][0-9]|3[01])\]$}] [ports {^s_chn_t(valid|last|ready|user\[[0-3]\])$}]]
set reciprocal [ports {^s_chn_tdata\[(3[2-9]|[4-5][0-9]|6[0-3])\]$}]
set samples [ports {^s_smp_}]
set scan_inputs [ports {^scan_(en|mode|in\[[0-9]+\])$}]
set results [ports {^m_res_}]
set scan_outputs [ports {^scan_out\[[0-9]+\]$}]

# Clocks and resets at mid-height, where the clock roots sit
# In the mouth of channel 1 the root gates saw the clock later and the enables of
# chn_ingest missed by 2.7 ns, with no less overflow (runs/congestion.rst, R17).
set mid_height [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2}]
set clocks_and_resets [ports {^(clk_core|clk_demod|rst_core_n|rst_demod_n)$}]
set_io_pin_constraint -pin_names $clocks_and_resets -group -order \
    -region [band left [expr {$mid_height - 20.0}] [expr {$mid_height + 20.0}]]

# Every other group in the mouth of the band that the macro map names for it, inputs on
# the west edge, results and scan outputs on the east edge
set bands [dict create \
    north_strip [list [lindex $row_top 0] [lindex $core_box 3]] \
    channel1 [list $middle_top $north_bottom] \
    channel2 [list $south_top $middle_bottom] \
    south_strip [list [lindex $core_box 1] $south_bottom]]
foreach {side groups} {left {estimate reciprocal samples scan_inputs} right {results scan_outputs}} {
    foreach name [dict keys $bands] {
        set pins {}
        foreach group $groups {
            if {[dict get $::pin_bands $group] eq $name} {
                set pins [concat $pins [set $group]]
            }
        }
        if {[llength $pins]} {
            set_io_pin_constraint -pin_names $pins -group -order -region [band $side {*}[dict get $bands $name]]
        }
    }
}

set placed [concat $estimate $reciprocal $samples $scan_inputs $clocks_and_resets $results $scan_outputs]
if {[llength $placed] != [llength [$block getBTerms]]} {
    error "[expr {[llength [$block getBTerms]] - [llength $placed]}] ports have no place on an edge"
}

# Pins on met3 along the west and east edges, two tracks apart at least
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1.36
