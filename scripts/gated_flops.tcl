# Flops behind a clock gate, traced from each clock pin back to the clock port

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/sky130hd/ouray_mer/base/3_place.odb"}]
set limit_pct 90.0
set planned_pct 97.0

if {![file readable $odb_file]} {
    puts "gated_flops: cannot read $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]

set gate_pattern {__s?dlclkp_}
set unread {}

# Walk up the clock net through buffers and inverters. The result is the clock port
# and whether a gate was passed.
proc clock_source {iterm} {
    global gate_pattern
    set gated 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $gated "unconnected clock net"]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated ""]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $gated "net [$net getName] has no driver"]
        }
        set master [[$driver getMaster] getName]
        if {[regexp $gate_pattern $master]} {
            set gated 1
            set input [$driver findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_} $master]} {
            set input [$driver findITerm A]
        } else {
            return [list "" $gated "[$driver getName] ($master) drives a clock"]
        }
        set net [$input getNet]
    }
    return [list "" $gated "no clock port within 64 levels"]
}

# Flops are the cells with a clock pin other than the gates.
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $gate_pattern [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
    }
    if {$clock_pin eq "NULL"} {
        continue
    }
    lassign [clock_source $clock_pin] port gated problem
    if {$problem ne ""} {
        lappend unread "[$inst getName]: $problem"
        continue
    }
    dict incr counts "$port $gated"
}

set total 0
set gated_total 0
foreach port {clk_core clk_demod} {
    set gated [expr {[dict exists $counts "$port 1"] ? [dict get $counts "$port 1"] : 0}]
    set free [expr {[dict exists $counts "$port 0"] ? [dict get $counts "$port 0"] : 0}]
    puts [format "gated_flops: %-9s %6d flops, %6d behind a gate, %4d on the free clock" $port [expr {$gated + $free}] $gated $free]
    incr total [expr {$gated + $free}]
    incr gated_total $gated
}
foreach key [dict keys $counts] {
    if {[lindex $key 0] ni {clk_core clk_demod}} {
        lappend unread "[dict get $counts $key] flops clocked from port [lindex $key 0]"
    }
}
foreach problem [lrange $unread 0 19] {
    puts "gated_flops: cannot trace $problem"
}

if {$total == 0} {
    puts "gated_flops: FAIL no flops found in $odb_file"
    exit 1
}
set share [expr {100.0 * $gated_total / $total}]
puts [format "gated_flops: %.1f%% of %d flops behind a clock gate (limit at least %.0f%%, planned %.0f%%) in %s" \
    $share $total $limit_pct $planned_pct $odb_file]
if {[llength $unread]} {
    puts "gated_flops: FAIL [llength $unread] clock pins not traced"
    exit 1
}
if {$share < $limit_pct} {
    puts "gated_flops: FAIL"
    exit 1
}
puts "gated_flops: PASS"
