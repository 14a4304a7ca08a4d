# Hand-off: gate netlist, abstract LEF and scan chains of the routed block
# Environment: ODB, OUT

read_db $::env(ODB)
set block [ord::get_db_block]

# Gate netlist
# The flow's own netlist leaves out the antenna diodes, so the SPEF names pins that it
# lacks. We keep every cell that has a signal pin and drop only fill, taps and decaps.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(OUT)/ouray_mer.v

write_abstract_lef -bloat_occupied_layers $::env(OUT)/ouray_mer.lef

# Scan chains
# Each chain is followed from its scan_in port through the SCD pins, past buffers.
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            set output [$inst findITerm X]
            if {[$inst findITerm A] ne "NULL" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return ""
}

set channel [open $::env(OUT)/ouray_mer_scan.txt w]
puts $channel "# Scan chains of ouray_mer, scan_in to scan_out, one flop a line"
for {set chain 0} {$chain < 9} {incr chain} {
    set flops {}
    set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$flop ne "" && [lsearch -exact $flops $flop] < 0} {
        lappend flops $flop
        set flop [next_flop [[$flop findITerm Q] getNet]]
    }
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    puts $channel "chain $chain length [llength $flops]"
    foreach flop $flops {
        puts $channel "  [$flop getName]"
    }
    puts "Scan chain $chain: [llength $flops] flops"
}
close $channel
