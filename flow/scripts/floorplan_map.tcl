# Macro map and floorplan geometry, shared by the floorplan hooks and the floorplan check

# Macro map, rows north to south, columns west to east, and the side that each macro's
# port 0 data edge (din0, dout0, wmask0) faces; port 1's read data (dout1) lies on the
# opposite edge. The pin bands name the horizontal channel or strip whose mouth holds
# each group of ports.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "46"} {
    # Bank writes and the spectra's writes face channel 1, where the engine, the
    # accumulator and the report sit with the rx and decision reads. The estimate and
    # sample writes, the decision writes and the twiddle reads face channel 2, and the
    # strips take the reads that only one unit needs (run O46).
    set ::macro_map {
        {u_spec_lo u_bank1   u_spec_hi}
        {u_rx      u_bank0   u_decision}
        {u_chan    u_twiddle u_recip}
    }
    set ::data_edge_side {{S S S} {S N S} {N S N}}
    set ::pin_bands {
        estimate channel2 reciprocal channel2 samples channel1 scan_inputs south_strip
        results channel1 scan_outputs channel2
    }
} else {
    # The middle row keeps port 0 on channel 2, so channel 1 has one data edge a column
    # and channel 2 has two. Port 1 (dout1) of the middle row faces channel 1.
    set ::macro_map {
        {u_chan     u_bank0   u_spec_lo}
        {u_decision u_twiddle u_rx}
        {u_recip    u_bank1   u_spec_hi}
    }
    set ::data_edge_side {{S S S} {S S S} {N N N}}
    set ::pin_bands {
        estimate channel1 reciprocal channel2 samples channel2 scan_inputs south_strip
        results channel1 scan_outputs channel2
    }
}

# Side faced by each column's port 0 control edge (addr0, csb0, web0), toward a vertical channel
set ::control_edge_side {E W W}

# Free width is shared 30:80 between each side margin and each vertical channel, free
# height 40:105 between each strip and each horizontal channel.
set ::margin_share 30.0
set ::vertical_channel_share 80.0
set ::strip_share 40.0
set ::horizontal_channel_share 105.0
set ::min_channel 60.0

# Die to core space, on the site and row grid, for the supply ring
set ::core_offset_x 20.24
set ::core_offset_y 21.76

# Port 0 data pins and control pins as named in the OpenRAM LEF
set ::data_pin_pattern {^(din0|dout0|wmask0)\[}
set ::control_pin_pattern {^(csb0|web0|addr0\[)}

# Map slot of each macro instance, from its wrapper instance name (u_rx/macro or u_rx.macro)
proc find_map_macros {} {
    global macro_map
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![regexp {^(u_\w+?)[./\\]+macro$} [$inst getName] -> wrapper]} {
            error "macro [$inst getName] is not in the macro map"
        }
        dict set found $wrapper $inst
    }
    foreach row $macro_map {
        foreach wrapper $row {
            if {![dict exists $found $wrapper]} {
                error "no macro for $wrapper"
            }
        }
    }
    return $found
}

# Column x and row y of the map in the core, in microns
proc map_geometry {core_box macros} {
    global macro_map margin_share vertical_channel_share strip_share horizontal_channel_share
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set column_widths {}
    foreach column {0 1 2} {
        set width 0
        foreach row $macro_map {
            set master [[dict get $macros [lindex $row $column]] getMaster]
            set width [expr {max($width, [$master getWidth] / double($dbu))}]
        }
        lappend column_widths $width
    }
    set row_heights {}
    foreach row $macro_map {
        set height 0
        foreach wrapper $row {
            set master [[dict get $macros $wrapper] getMaster]
            set height [expr {max($height, [$master getHeight] / double($dbu))}]
        }
        lappend row_heights $height
    }

    lassign $core_box core_x0 core_y0 core_x1 core_y1
    set free_width [expr {$core_x1 - $core_x0 - [tcl::mathop::+ {*}$column_widths]}]
    set free_height [expr {$core_y1 - $core_y0 - [tcl::mathop::+ {*}$row_heights]}]
    set width_unit [expr {$free_width / (2 * $margin_share + 2 * $vertical_channel_share)}]
    set height_unit [expr {$free_height / (2 * $strip_share + 2 * $horizontal_channel_share)}]
    set margin [expr {$margin_share * $width_unit}]
    set vertical_channel [expr {$vertical_channel_share * $width_unit}]
    set strip [expr {$strip_share * $height_unit}]
    set horizontal_channel [expr {$horizontal_channel_share * $height_unit}]

    # column west edges, row north edges
    set column_x {}
    set x [expr {$core_x0 + $margin}]
    foreach width $column_widths {
        lappend column_x $x
        set x [expr {$x + $width + $vertical_channel}]
    }
    set row_top {}
    set y [expr {$core_y1 - $strip}]
    foreach height $row_heights {
        lappend row_top $y
        set y [expr {$y - $height - $horizontal_channel}]
    }

    return [dict create \
        column_x $column_x column_widths $column_widths \
        row_top $row_top row_heights $row_heights \
        margin $margin vertical_channel $vertical_channel \
        strip $strip horizontal_channel $horizontal_channel]
}

# Side of the master, as placed in an orientation, that holds the pins matching a pattern
proc pin_side {master pattern orientation} {
    set width [$master getWidth]
    set height [$master getHeight]
    set votes [dict create N 0 S 0 E 0 W 0]
    foreach mterm [$master getMTerms] {
        if {![regexp $pattern [$mterm getName]]} {
            continue
        }
        set box [[lindex [$mterm getMPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$orientation in {MX R180}} {
            set y [expr {$height - $y}]
        }
        if {$orientation in {MY R180}} {
            set x [expr {$width - $x}]
        }
        set distances [dict create S $y N [expr {$height - $y}] W $x E [expr {$width - $x}]]
        set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
        dict incr votes $side
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    if {[lindex $ranked 1] == 0} {
        error "[$master getName] has no pin matching $pattern"
    }
    return [lindex $ranked 0]
}
