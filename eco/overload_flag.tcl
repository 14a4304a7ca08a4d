# Respin change two: sticky slicer overload in bit 0 of trailer word 2
# Environment: ODB, OUT, DRC_REPORT, FLOW_SCRIPTS, optional DEF

source [file join [file dirname [info script]] respin.tcl]

read_db $::env(ODB)
source [file join $::env(FLOW_SCRIPTS) routed_settings.tcl]

# Base nets
set overload [find_net u_eq_slicer/overload_3]
set finish [find_net u_res_out/finish]
set start [find_net report_start]
set data_register [port_register m_res_tdata\[0\]]
set last_register [port_register m_res_tlast]
set data_next [[$data_register findITerm D] getNet]
set trailer_loaded [[$last_register findITerm D] getNet]

# Flag flop
# It must be a resettable spare on the busy branch, which runs through every EQS pass
# and every readout, and on a scan chain. A spare that fails either test is skipped.
set busy_gate [busy_clock_gate]
proc ::flag_flop_fits {inst} {
    global busy_gate
    set clock [clock_source [$inst findITerm CLK]]
    set chain [tie_cell [[$inst findITerm SCD] getNet]]
    set enable [[$inst findITerm SCE] getNet]
    set scan_out 0
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
        foreach iterm [$q getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set scan_out 1
            }
        }
        if {[llength [$q getBTerms]]} {
            set scan_out 1
        }
    }
    return [expr {$clock eq [list gate $busy_gate] && $chain eq "" && $enable ne "NULL" &&
        [tie_cell $enable] eq "" && $scan_out && [$inst findITerm RESET_B] ne "NULL"}]
}
lassign [location $data_register] x y
set flag [take_spare {sdfrtp_*} $x $y flag_flop_fits]
set flag_q [[$flag findITerm Q] getNet]

# Reset from the core reset's tree, the leaf nearest the flag
proc ::reset_leaf {root inst} {
    set best ""
    set best_distance 0
    set nets [list $root]
    set seen [dict create]
    lassign [location $inst] x y
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [input_loads $net] {
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set output [$load findITerm X]
            if {$pin eq "A" && $output ne "NULL" && [llength [signal_iterms $load in]] == 1} {
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {$pin eq "RESET_B"} {
                set d [distance $load $x $y]
                if {$best eq "" || $d < $best_distance} {
                    set best $net
                    set best_distance $d
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 969 "no reset pin below [$root getName]"
    }
    return $best
}
set reset [reset_leaf [find_net core_rst_n] $flag]

# Trailer bit
# Word 2 is loaded when m_res_tlast's D is high, and m_res_tdata[0]'s D is 0 then, so
# the flag is ORed in, except when a report starts, which takes priority. The OR is on
# the path from m_res_tready, which a MUX2_1 there missed by 0.26 ns at ss (variant two
# on R48C), so it is a NOR2, with the D on its faster input B, and an inverter on the
# way from the D's driver to the register, taken ahead of the other gates.
set data_driver [[net_driver $data_next] getInst]
set or_nor [take_spare {nor2_*} {*}[location $data_driver] "" [location $data_register]]
set or_inv [take_spare {inv_*} {*}[location $or_nor] "" [location $data_register]]
set data_edited_n [drive $or_nor respin_trailer_bit0_n]
set data_edited [drive $or_inv respin_trailer_bit0]
connect $or_nor B $data_next
connect $or_inv A $data_edited_n
connect $data_register D $data_edited

# m_res_tlast's next state comes from a small gate beside its register, so the NAND2
# is taken there and the flag's Q runs to it.
set nand [take_spare {nand2_*} {*}[location [[net_driver $trailer_loaded] getInst]]]
set nor [take_spare {nor2_*} {*}[location $or_nor]]
set flag_read_n [drive $nand respin_overload_read_n]
set flag_read [drive $nor respin_overload_read]
lassign [location $nand] nand_x nand_y
lassign [location $nor] nor_x nor_y
connect $nand A $flag_q
connect $nand B [repeat_to $trailer_loaded $nand_x $nand_y [pin_load [$nand findITerm B]] respin_trailer_loaded]
connect $nor A $flag_read_n
connect $nor B [repeat_to $start $nor_x $nor_y [pin_load [$nor findITerm B]] respin_report_start]
connect $or_nor A $flag_read

# Sticky flag: set by overload_3, cleared when trailer word 2 moves
# overload_3 stands in the slicer, about 2 mm from the trailer, so it reaches the flag
# through spare repeaters (repeat_to).
lassign [location $flag] x y
set hold_nor [take_spare {nor2_*} $x $y]
set hold_inv [take_spare {inv_* nand2_* nor2_*} $x $y]
set next_mux [take_spare {mux2_*} $x $y]
set overload_load [expr {[pin_load [$hold_nor findITerm B]] + [pin_load [$next_mux findITerm A1]]}]
set overload_far [repeat_to $overload $x $y $overload_load respin_overload]
set hold_n [drive $hold_nor respin_overload_hold_n]
set hold [drive $hold_inv respin_overload_hold]
set next [drive $next_mux respin_overload_next]
connect $hold_nor A $flag_q
connect $hold_nor B $overload_far
foreach iterm [signal_iterms $hold_inv in] {
    rewire $iterm $hold_n
}
connect $next_mux S $finish
connect $next_mux A0 $hold
connect $next_mux A1 $overload_far
connect $flag D $next
connect $flag RESET_B $reset
utl::report "Overload flag [$flag getName], reset from [$reset getName]"

finish_eco
