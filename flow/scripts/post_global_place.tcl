# After global placement: capture registers and spares first, so that the scan stitch
# takes in their final places

# Read capture registers beside their pins
# The placer puts a capture register beside the logic that reads it. For a port on the
# far side of its macro that leaves the wire from the macro pin across the macro, so
# each register is moved to just outside the macro edge at its pin, where legalization
# settles it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(4.0 * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set sides [list [list [expr {$pin_y - [$box yMin]}] S] [list [expr {[$box yMax] - $pin_y}] N] \
            [list [expr {$pin_x - [$box xMin]}] W] [list [expr {[$box xMax] - $pin_x}] E]]
        set side [lindex [lsort -integer -index 0 $sides] 0 1]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![regexp {p[01]_rdata} [$inst getName]]} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            switch $side {
                S {set location [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $gap - $height}]]}
                N {set location [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $gap}]]}
                W {set location [list [expr {[$box xMin] - $gap - $width}] [expr {$pin_y - $height / 2}]]}
                E {set location [list [expr {[$box xMax] + $gap}] [expr {$pin_y - $height / 2}]]}
            }
            $inst setLocation {*}$location
            incr moved
        }
    }
}
utl::report "Read capture registers moved beside their macro pins: $moved"

source [file join [file dirname [info script]] spares.tcl]

join_spare_supplies

source [file join [file dirname [info script]] scan_stitch.tcl]
