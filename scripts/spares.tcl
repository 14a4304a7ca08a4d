# Spare cells of every type in each 150 um square that holds logic, and their share of the cell area
# Spares are the instances whose names start with spare_.

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/sky130hd/ouray_mer/base/3_place.odb"}]
set square_um 150.0
set share_limit_pct 3.0
set types {
    nand2 {__nand2_[0-9]+$}
    nor2 {__nor2_[0-9]+$}
    xor2 {__xor2_[0-9]+$}
    mux2 {__mux2i?_[0-9]+$}
    inverter {__(clk)?inv_[0-9]+$}
    buffer {__(clk)?buf_[0-9]+$}
    scan_flop {__sdf[a-z]*_[0-9]+$}
}

if {![file readable $odb_file]} {
    puts "spares: cannot read $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set square [expr {round($square_um * $dbu)}]

# Cells by square, spares by square and type
set logic_squares [dict create]
set spare_types [dict create]
set cell_area 0.0
set spare_area 0.0
set spare_count 0
set untyped {}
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
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $square}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $square}]
    if {![string match spare_* [$inst getName]]} {
        dict set logic_squares "$column $row" 1
        continue
    }
    if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    set found ""
    foreach {type pattern} $types {
        if {[regexp $pattern [$master getName]]} {
            set found $type
        }
    }
    if {$found eq ""} {
        lappend untyped "[$inst getName] ([$master getName])"
        continue
    }
    dict set spare_types "$column $row" $found 1
}
if {$unplaced} {
    puts "spares: FAIL $unplaced cells are not placed in $odb_file"
    exit 1
}

# Coverage
set covered 0
set short {}
foreach key [lsort [dict keys $logic_squares]] {
    set missing {}
    foreach {type pattern} $types {
        if {![dict exists $spare_types $key $type]} {
            lappend missing $type
        }
    }
    if {[llength $missing]} {
        lappend short "square [lindex $key 0],[lindex $key 1] lacks [join $missing {, }]"
    } else {
        incr covered
    }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "spares: %d spare cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit at least %.0f%%)" \
    $spare_count $spare_area $share $cell_area $share_limit_pct]
puts [format "spares: %d of %d squares of %.0f um that hold logic have every type" \
    $covered [dict size $logic_squares] $square_um]
foreach line [lrange $short 0 9] {
    puts "spares: $line"
}
foreach line $untyped {
    puts "spares: note: $line is a spare of another type, counted in the share only"
}

if {$covered < [dict size $logic_squares] || $share < $share_limit_pct || [dict size $logic_squares] == 0} {
    puts "spares: FAIL $odb_file"
    exit 1
}
puts "spares: PASS $odb_file"
