# Respin change one: round-half-even in the butterfly's stage 7
# Environment: ODB, OUT, DRC_REPORT, FLOW_SCRIPTS, optional DEF

source [file join [file dirname [info script]] respin.tcl]

read_db $::env(ODB)
source [file join $::env(FLOW_SCRIPTS) global_route_prepare.tcl]
global_route -start_incremental

# Carry-in of each output part
# The base rounds half up, with the guard bit as the increment's carry-in. Every load
# of the guard moves to guard & (~remainder_zero_7 | lowest), one o21a a part, with the
# remainder bit inverted by the nearest spare inverter or joined NAND2 or NOR2.
for {set part 0} {$part < 4} {incr part} {
    set guard [find_net "u_fft_butterfly/output_part\\\[$part\\\].guard"]
    set lowest [find_net "u_fft_butterfly/output_part\\\[$part\\\].lowest"]
    set remainder_zero [find_net "u_fft_butterfly/remainder_zero_7\\\[$part\\\]"]
    set loads [input_loads $guard]
    lassign [net_centre $guard] x y

    set gate [take_spare {o21a_*} $x $y]
    lassign [location $gate] gate_x gate_y
    set inverter [take_spare {inv_* nand2_* nor2_*} $gate_x $gate_y]
    set remainder_nonzero [drive $inverter respin_remainder_nonzero_$part]
    foreach iterm [signal_iterms $inverter in] {
        rewire $iterm $remainder_zero
    }

    set carry [drive $gate respin_carry_in_$part]
    foreach iterm $loads {
        rewire $iterm $carry
    }
    connect $gate A1 $remainder_nonzero
    connect $gate A2 $lowest
    connect $gate B1 $guard
    utl::report "Part $part: [llength $loads] loads of [$guard getName] on [$gate getName]"
}

finish_eco
