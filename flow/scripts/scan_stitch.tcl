# Scan chains on the block's own scan ports: eight on clk_core, one on clk_demod

set block [ord::get_db_block]

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                set input [$driver findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$driver findITerm A]
                }
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Flops of each clock domain
set domain_flops [dict create clk_core 0 clk_demod 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict incr domain_flops [clock_port [$inst findITerm CLK]]
    }
}
if {[dict size $domain_flops] != 2} {
    utl::error FLW 940 "scan flops outside clk_core and clk_demod: $domain_flops"
}

# The RTL drives scan_out low until the chains exist, so that driver goes, with a
# port buffer in front of it if placement added one.
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                set input_net [$input getNet]
                if {[$input isInputSignal] && $input_net ne "NULL" && [llength [$input_net getITerms]] == 2} {
                    lappend nets $input_net
                }
            }
            odb::dbInst_destroy $driver
        }
        if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Chains
# With clocks unmixed, each domain is split by the length limit, so clk_core's flops
# make eight chains and clk_demod's fit in one.
set max_length [expr {int(ceil([dict get $domain_flops clk_core] / 8.0))}]
if {[dict get $domain_flops clk_demod] > $max_length} {
    utl::error FLW 941 "clk_demod has [dict get $domain_flops clk_demod] scan flops, over one chain of $max_length"
}
set ports_before [llength [$block getBTerms]]
set_dft_config -max_length $max_length -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
execute_dft_plan
if {[llength [$block getBTerms]] != $ports_before} {
    utl::error FLW 942 "execute_dft_plan made [expr {[llength [$block getBTerms]] - $ports_before}] new ports"
}

# Follow a chain from its scan_in port
proc chain_flops {chain} {
    set block [ord::get_db_block]
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            return $flops
        }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
}

# Domain order
# execute_dft_plan numbers the chains in its own order, and scan_in[8] and scan_out[8]
# belong to clk_demod, so the demodulator chain's ports are swapped onto index 8.
for {set chain 0} {$chain < 9} {incr chain} {
    if {[clock_port [[lindex [chain_flops $chain] 0] findITerm CLK]] eq "clk_demod"} {
        break
    }
}
if {$chain != 8} {
    foreach direction {scan_in scan_out} {
        set here [$block findBTerm "$direction\[$chain\]"]
        set there [$block findBTerm "$direction\[8\]"]
        set here_net [$here getNet]
        set there_net [$there getNet]
        $here disconnect
        $there disconnect
        $here connect $there_net
        $there connect $here_net
    }
    set moved_input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set demod_input [[$block findBTerm "scan_in\[8\]"] getNet]
    $moved_input rename scan_in_renamed
    $demod_input rename "scan_in\[8\]"
    $moved_input rename "scan_in\[$chain\]"
}

# Chain ends
# A chain must not end on a synchronizer's first stage, so the last flop that is not one
# moves to the end of its chain.
set first_stage {(_sync|u_rst_[a-z_]+)/stage1}
for {set chain 0} {$chain < 9} {incr chain} {
    set flops [chain_flops $chain]
    set last [lindex $flops end]
    if {![regexp $first_stage [$last getName]]} {
        continue
    }
    set index [llength $flops]
    while {[incr index -1] >= 0 && [regexp $first_stage [[lindex $flops $index] getName]]} {}
    if {$index < 0} {
        utl::error FLW 943 "chain $chain holds only synchronizer first stages"
    }
    set moved [lindex $flops $index]
    set follower [lindex $flops [expr {$index + 1}]]
    set before_net [[$moved findITerm SCD] getNet]
    set moved_net [[$moved findITerm Q] getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set end_net [$port getNet]

    [$follower findITerm SCD] disconnect
    [$follower findITerm SCD] connect $before_net
    [$moved findITerm SCD] disconnect
    [$moved findITerm SCD] connect $end_net
    $port disconnect
    $port connect $moved_net
}

for {set chain 0} {$chain < 9} {incr chain} {
    set flops [chain_flops $chain]
    utl::report "Scan chain $chain: [llength $flops] flops on [clock_port [[lindex $flops 0] findITerm CLK]], last [[lindex $flops end] getName]"
}

# Port buffers
# Placement buffered the other ports before the chains existed, and it leaves inputs
# under case analysis alone, so the scan ports get their buffers here, next to their
# pins. The repair after placement then builds the scan_en tree from its buffer.
proc buffer_port {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set port_net [$port getNet]
    regsub -all {[][]} $name {} base
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] ${base}_buffer]
    set buffered_net [odb::dbNet_create $block ${base}_buffered]
    if {[$port getIoType] eq "INPUT"} {
        foreach load [$port_net getITerms] {
            $load disconnect
            $load connect $buffered_net
        }
    } else {
        $port disconnect
        $port connect $buffered_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered_net
    set core [$block getCoreArea]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {[$port getIoType] eq "INPUT" ? [$core xMin] : [$core xMax] - [[$buffer getMaster] getWidth]}]
    $buffer setLocation $x [$pin yMin]
    $buffer setPlacementStatus PLACED
}
foreach name {scan_en scan_mode} {
    buffer_port $name
}
for {set chain 0} {$chain < 9} {incr chain} {
    buffer_port "scan_in\[$chain\]"
    buffer_port "scan_out\[$chain\]"
}

# Supplies of the buffers that timing-driven placement and this step added
global_connect
