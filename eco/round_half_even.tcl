# Respin change one: round-half-even in the butterfly's stage 7
# Environment: ODB, OUT, DRC_REPORT, FLOW_SCRIPTS, optional DEF

source [file join [file dirname [info script]] respin.tcl]

read_db $::env(ODB)
source [file join $::env(FLOW_SCRIPTS) routed_settings.tcl]
global_route -start_incremental

# Guard and lowest bit to a distant gate
# They are driven by small cells sized for their loads beside the part, and in R42E an
# o21ai_0 took 2.5 ns of slew at ss over the 120 um to the stage-7 group. Beyond 50 um
# such a net reaches the gate through the nearest spare that can pass it on: a buffer,
# an XOR2 with B tied low or a MUX2 with S tied low. The clusters near the butterfly
# hold too few buffers for all eight nets.
proc ::repeated {net gate name} {
    set driver [[net_driver $net] getInst]
    set reach [expr {[distance $driver {*}[location $gate]] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$reach <= 50.0} {
        return $net
    }
    set repeater [take_spare {buf_* xor2_* mux2_*} {*}[location $driver]]
    connect $repeater [expr {[string match *mux2* [[$repeater getMaster] getName]] ? "A0" : "A"}] $net
    return [drive $repeater $name]
}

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
    connect $gate A2 [repeated $lowest $gate respin_lowest_$part]
    connect $gate B1 [repeated $guard $gate respin_guard_$part]
    utl::report "Part $part: [llength $loads] loads of [$guard getName] on [$gate getName]"
}

finish_eco
