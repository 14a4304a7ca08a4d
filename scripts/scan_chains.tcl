# Netlist and scan chain order of a database, for the scan-shift harness

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/results/sky130hd/ouray_mer/base/3_place.odb"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/scan_shift"}]
set chain_count 9

if {![file readable $odb_file]} {
    puts "scan_chains: cannot read $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
file mkdir $out_dir
write_verilog $out_dir/netlist.v

# Loads of a net, looking through buffers
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_} [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[loads_through_buffers [$output getNet]]
            }
        } else {
            lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list PORT [$bterm getName]]
    }
    return $found
}

# Chains from scan_in to scan_out, one SCD load at each step
set problems {}
set chains {}
set instance_count [llength [$block getInsts]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] is missing or open"
        lappend chains {}
        continue
    }
    set net [$port getNet]
    set flops {}
    set end ""
    while {[llength $flops] <= $instance_count} {
        set next {}
        foreach load [loads_through_buffers $net] {
            lassign $load name pin
            if {$pin eq "SCD" || ($name eq "PORT" && [string match {scan_out*} $pin])} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} {
            lappend problems "chain $chain after [llength $flops] flops reaches [llength $next] scan inputs: $next"
            break
        }
        lassign [lindex $next 0] name pin
        if {$name eq "PORT"} {
            set end $pin
            break
        }
        lappend flops $name
        set output [[$block findInst $name] findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend problems "chain $chain: $name has no Q net"
            break
        }
        set net [$output getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on '$end', not scan_out\[$chain\]"
    }
    lappend chains $flops
}

# Chain list and the harness's include: lengths, offsets and a probe on every Q
set max_length 0
set total 0
set listing [open $out_dir/chains.txt w]
set include [open $out_dir/scan_chains.vh w]
puts $include "// Chains of $odb_file, written by scripts/scan_chains.tcl"
set offsets {}
foreach flops $chains {
    lappend offsets $total
    set max_length [expr {max($max_length, [llength $flops])}]
    incr total [llength $flops]
}
puts $include "localparam integer MAX_LENGTH = $max_length;"
puts $include "localparam integer TOTAL_FLOPS = [expr {max($total, 1)}];"
puts $include "wire \[TOTAL_FLOPS-1:0\] chain_bits;"
puts $include "initial begin"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $include "    chain_length\[$chain\] = [llength [lindex $chains $chain]];"
    puts $include "    chain_offset\[$chain\] = [lindex $offsets $chain];"
}
puts $include "end"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach name [lindex $chains $chain] {
        # The database escapes brackets in names that the netlist escapes whole.
        set verilog_name [string map {\\ ""} $name]
        puts $listing "$chain $position $verilog_name"
        puts $include "assign chain_bits\[[expr {[lindex $offsets $chain] + $position}]\] = dut.\\$verilog_name .Q;"
        incr position
    }
    puts "scan_chains: chain $chain has [llength [lindex $chains $chain]] flops"
}
close $listing
close $include

foreach problem $problems {
    puts "scan_chains: FAIL $problem"
}
if {[llength $problems] || $total == 0} {
    exit 1
}
puts "scan_chains: $total flops in $chain_count chains written to $out_dir"
