# Spare cells after global placement, before the scan chains are stitched

source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set library sky130_fd_sc_hd__

set busy_clock [[[busy_clock_gate] findITerm GCLK] getNet]

# Logic in each 150 um square of the core
# A square holds logic when its cells cover at least 1% of it, so that a stray buffer
# does not count.
set step [expr {round(150.0 * $dbu)}]
set min_logic [expr {0.01 * 150.0 * 150.0}]
set square_area [dict create]
set square_x [dict create]
set square_y [dict create]
set square_cells [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    lassign [centre $inst] x y
    set key [list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]]
    dict set square_area $key [expr {[dict exists $square_area $key] ? [dict get $square_area $key] + $area : $area}]
    dict incr square_x $key $x
    dict incr square_y $key $y
    dict incr square_cells $key
}
# Free rows in each square
# Repair at global routing puts repeaters on long nets round the macros, and the tree
# puts buffers in the margins, so squares that are empty now can hold logic at the end
# (seven in R44). Every square with 200 um of row or more gets a cluster, at the
# middle of its rows.
set row_length [dict create]
set row_x [dict create]
set row_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row_index [expr {($y - [$core yMin]) / $step}]
    for {set column [expr {([$box xMin] - [$core xMin]) / $step}]} {[$core xMin] + $column * $step < [$box xMax]} {incr column} {
        set left [expr {max([$box xMin], [$core xMin] + $column * $step)}]
        set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $step)}]
        set key [list $column $row_index]
        set length [expr {$right - $left}]
        dict set row_length $key [expr {[dict exists $row_length $key] ? [dict get $row_length $key] + $length : $length}]
        dict incr row_x $key [expr {$length * ($left + $right) / 2 / $dbu}]
        dict incr row_y $key [expr {$length * $y / $dbu}]
    }
}
set min_row [expr {200.0 * $dbu}]
set squares {}
set empty_squares 0
foreach key [lsort -dictionary [dict keys $row_length]] {
    set logic [expr {[dict exists $square_area $key] && [dict get $square_area $key] >= $min_logic}]
    if {!$logic && [dict get $row_length $key] < $min_row} {
        continue
    }
    if {!$logic} {
        set length [dict get $row_length $key]
        dict set square_cells $key 1
        dict set square_x $key [expr {round([dict get $row_x $key] * $dbu / $length)}]
        dict set square_y $key [expr {round([dict get $row_y $key] * $dbu / $length)}]
        incr empty_squares
    }
    lappend squares $key
}

# Spare area
# The spares must be 3% of the standard-cell area at the end of the flow. Repair, the
# clock tree and hold buffers still add to the area after this step, so the clusters
# are sized for 1.15 times the present area.
set share 0.03
set growth 1.15
set small_set {nand2_1 nor2_1 xor2_1 mux2_1 inv_1 buf_1 sdfxtp_1}
set large_set {nand2_2 nor2_2 xor2_1 mux2_1 inv_2 buf_2 sdfxtp_1}
set set_area 0.0
foreach cell [concat $small_set $large_set] {
    set master [spare_master $cell]
    set set_area [expr {$set_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) / 2}]
}
set target [expr {$share * $growth * $cell_area / (1 - $share)}]
set sets [expr {int(ceil($target / ([llength $squares] * $set_area)))}]
set cluster_cells {}
for {set index 0} {$index < $sets} {incr index} {
    set cluster_cells [concat $cluster_cells [expr {$index % 2 ? $large_set : $small_set}]]
}
# Each cluster also holds one buf_8, a repeater for a long net of a later change. A
# chain of the sets' weak gates took 16.4 ns over the 1.9 mm from the slicer to the
# trailer at ss (respin variant two on R46: 12 hops of 0.9 to 1.9 ns, a MUX2_1 or
# XOR2_1 driving 42 to 72 fF), and a buf_2, whose 1.7 fF input keeps a segment into it
# to about 90 um under the antenna rule (eco/respin.tcl, Repeaters), is no faster
# there. A buf_8 takes 0.38 to 0.42 ns at 60 fF and ss, and its 6.9 fF input lets a
# segment into it reach 300 um. It is left out of the sets' sizing, so that the sets
# stay those of R46.
lappend cluster_cells buf_8

# Square clusters, each at the centre of its square's logic
# A cluster's rows grow upward from its point and spread 10 um to each side, so the
# point is held far enough inside the square for every spare to land in it. Without
# that, clusters in the north strip put their scan flops in the square above.
set cluster_width 0
foreach cell $cluster_cells {
    incr cluster_width [[spare_master $cell] getWidth]
}
set cluster_rows [expr {int(ceil($cluster_width / (20.0 * $dbu))) + 1}]
set cluster_height [expr {$cluster_rows * round(2.72 * $dbu)}]
set half_width [expr {round(10.0 * $dbu)}]
set margin [expr {round(3.0 * $dbu)}]
set spare_area 0.0
foreach key $squares {
    lassign $key column row
    set count [dict get $square_cells $key]
    set x [expr {[dict get $square_x $key] / $count}]
    set y [expr {[dict get $square_y $key] / $count}]
    set left [expr {[$core xMin] + $column * $step}]
    set bottom [expr {[$core yMin] + $row * $step}]
    set right [expr {min($left + $step, [$core xMax])}]
    set top [expr {min($bottom + $step, [$core yMax])}]
    set x [expr {max($left + $half_width + $margin, min($x, $right - $half_width - $margin))}]
    set y [expr {max($bottom + $margin, min($y, $top - $cluster_height - $margin))}]
    set area [area_of [add_cluster spare_${column}_$row $cluster_cells $x $y $busy_clock]]
    set spare_area [expr {$spare_area + $area}]
}

# Butterfly stage 7
# Round-half-even makes the carry of each of the four output parts guard & (sticky | lsb),
# one o21a a part. The group holds twice that, half at drive 2, and a few plain gates,
# beside the registers that take the rounded parts.
set butterfly_outputs [output_registers u_fft_butterfly]
set stage7 {}
foreach inst [unit_registers u_fft_butterfly] {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach load [loads_through_buffers $net] {
        lassign $load kind object
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "D" &&
            [lsearch -exact $butterfly_outputs [$object getInst]] >= 0} {
            lappend stage7 $inst
            break
        }
    }
}
lassign [centroid $stage7] x y
set cells {o21a_1 o21a_1 o21a_1 o21a_1 o21a_2 o21a_2 o21a_2 o21a_2
    nand2_1 nand2_1 nor2_1 nor2_1 inv_2 inv_2 buf_2 buf_2}
set spare_area [expr {$spare_area + [area_of [add_cluster spare_stage7 $cells $x $y $busy_clock]]}]
utl::report "Spare group beside [llength $stage7] butterfly stage-7 registers: [llength $cells] gates"

# Slicer and trailer mux
# The respin's sticky overload flag is set beside the slicer and read into trailer 2, and
# it must clear after the trailer whatever the slicer's gate does, so its resettable
# flops sit on the busy branch like every spare flop.
set slicer [output_registers u_eq_slicer]
lassign [centroid $slicer] x y
set cells {sdfrtp_1 sdfrtp_1 nor2_1 nor2_1 nand2_1 nand2_1 o21ai_1 o21ai_1 inv_1 mux2_1}
set spare_area [expr {$spare_area + [area_of [add_cluster spare_slicer $cells $x $y $busy_clock]]}]

set trailer {}
foreach bterm [$block getBTerms] {
    if {![string match {m_res_tdata*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            lappend trailer $inst
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$inst findITerm X] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
}
lassign [centroid $trailer] x y
set cells {sdfrtp_1 sdfrtp_1 mux2_1 mux2_1 nand2_1 nand2_1 nor2_1 nor2_1 inv_1}
set spare_area [expr {$spare_area + [area_of [add_cluster spare_trailer $cells $x $y $busy_clock]]}]
utl::report "Spare groups beside [llength $slicer] slicer output registers and [llength $trailer] result registers"

utl::report [format "Spares: %d squares (%d without logic yet) of %d with cells, %d sets each, %.0f um2, %.2f%% of %.0f um2 of cells" \
    [llength $squares] $empty_squares [dict size $square_area] $sets $spare_area \
    [expr {100 * $spare_area / ($cell_area + $spare_area)}] $cell_area]
