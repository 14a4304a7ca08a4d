# Respin change one: round-half-even in the butterfly's stage 7
# Environment: ODB, OUT, DRC_REPORT, FLOW_SCRIPTS, optional DEF

source [file join [file dirname [info script]] respin.tcl]

read_db $::env(ODB)
source [file join $::env(FLOW_SCRIPTS) routed_settings.tcl]

# Carry-in of each output part
# The base rounds half up, with the guard bit as the increment's carry-in. Every load
# of the guard moves to guard & (~remainder_zero_7 | lowest), one o21a a part, with the
# remainder bit inverted by the nearest spare inverter or joined NAND2 or NOR2. The
# three inputs are driven by small cells sized for their loads beside the part (in R42E
# an o21ai_0 took 2.5 ns of slew at ss over the 120 um to the stage-7 group), so each
# reaches the gate, and the carry-in its loads, through spare repeaters where a driver
# cannot (repeat_to).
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
    set inputs [signal_iterms $inverter in]
    set inputs_load 0.0
    foreach iterm $inputs {
        set inputs_load [expr {$inputs_load + [pin_load $iterm]}]
    }
    set remainder_zero [repeat_to $remainder_zero $gate_x $gate_y $inputs_load respin_remainder_zero_$part]
    foreach iterm $inputs {
        rewire $iterm $remainder_zero
    }

    set carry [drive $gate respin_carry_in_$part]
    set loads_load 0.0
    foreach iterm $loads {
        set loads_load [expr {$loads_load + [pin_load $iterm]}]
    }
    set carry [repeat_to $carry $x $y $loads_load respin_carry_$part]
    foreach iterm $loads {
        rewire $iterm $carry
    }
    connect $gate A1 $remainder_nonzero
    connect $gate A2 [repeat_to $lowest $gate_x $gate_y [pin_load [$gate findITerm A2]] respin_lowest_$part]
    connect $gate B1 [repeat_to $guard $gate_x $gate_y [pin_load [$gate findITerm B1]] respin_guard_$part]
    utl::report "Part $part: [llength $loads] loads of [$guard getName] on [$gate getName]"
}

finish_eco
