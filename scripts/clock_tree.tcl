# Insertion delay and skew of each clock at the slow corner, from the arrival at every register and macro clock pin

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/sky130hd/ouray_mer/base/4_cts.odb"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/flow/views"}]
set insertion_limit 3.5
set skew_limit 0.7

set liberty_files [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    [glob -nocomplain $views/*.lib]]
foreach file [concat $odb_file $liberty_files $spef_file] {
    if {![file readable $file]} {
        puts "clock_tree: cannot read $file"
        exit 1
    }
}
if {[llength $liberty_files] < 3} {
    puts "clock_tree: no SRAM Liberty in $views"
    exit 1
}

foreach file $liberty_files {
    read_liberty $file
}
read_db $odb_file
read_sdc constraints/func.sdc
source flow/scripts/set_rc.tcl

# Clocks are propagated before the estimate, which leaves the nets of an ideal clock
# without wire parasitics.
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

# The tree builder names its buffers clkbuf_*, so a database without them has no tree.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree_buffers
    }
}
if {$tree_buffers == 0} {
    puts "clock_tree: FAIL no clock tree buffers in $odb_file"
    exit 1
}

set misses 0
foreach clock {clk_core clk_demod} {
    set arrivals {}
    set unread 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unread
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {$unread || ![llength $arrivals]} {
        puts "clock_tree: FAIL $clock has $unread clock pins without an arrival and [llength $arrivals] with one"
        exit 1
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set skew [expr {$latest - $earliest}]
    puts [format "clock_tree: %-9s %5d sinks, arrival %.3f to %.3f ns (mean %.3f), insertion delay %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
        $clock [llength $arrivals] $earliest $latest [expr {$sum / [llength $arrivals]}] $latest $insertion_limit $skew $skew_limit]
    puts "clock_tree: $clock earliest $earliest_pin, latest $latest_pin"
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        incr misses
    }
}

if {$misses} {
    puts "clock_tree: FAIL $misses clocks over their limits in $odb_file"
    exit 1
}
puts "clock_tree: PASS $odb_file"
