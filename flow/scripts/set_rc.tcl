# Wire and via parasitics for the flow's estimates
#
# The platform's values lie near the kit's minimum extraction rules, so at the slow
# corner they gave each routed net about a third of the resistance and four fifths of
# the capacitance that sign-off's extraction finds. Repair then saw no slew violation
# on nets that sign-off failed at 2 to 3.5 ns (run R42, runs/closure.rst, section
# Wire parasitics). The slow corner now takes the maximum rules' wire resistance,
# sign-off's cut resistances, and capacitance fitted to sign-off's slow extraction of
# R42's routed nets. The fast corner takes the minimum rules' wire resistance.

# Sign-off's slow corner
set slow_layers {
    li1  1.499e-04 9.098e-02
    met1 1.99e-04  1.665e-03
    met2 1.92e-04  1.665e-03
    met3 2.35e-04  2.322e-04
    met4 1.90e-04  2.322e-04
    met5 1.54e-04  2.416e-05
}
set slow_cuts {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}

# Sign-off's fast corner
set fast_layers {
    li1  1.499e-04  5.114e-02
    met1 1.72375e-04 9.367e-04
    met2 1.36233e-04 9.367e-04
    met3 2.14962e-04 1.270e-04
    met4 1.48128e-04 1.270e-04
    met5 1.54087e-04 1.436e-05
}
set fast_cuts {mcon 9.249e-3 via 4.5e-3 via2 3.369e-3 via3 0.377e-3 via4 0.0058e-3}

# Placement estimates of signal wires
# Routed nets of R42 run 39% on met1, 36% on met2, 21% on met3 and 4% on met4; a net
# over 300 um averaged 1.77 ohm and 0.203 fF a micron in sign-off's slow extraction.
set slow_signal_wire {2.03e-04 1.77e-03}
set fast_signal_wire {1.72375e-04 9.367e-04}

# Sessions with the flow's two corners set each; a session with one set of Liberty
# (the project's own checks) takes the slow corner's figures.
if {[sta::find_scene slow] ne "NULL"} {
    set corners {slow fast}
} else {
    set corners {{}}
}
foreach corner $corners {
    set which [expr {$corner eq "fast" ? "fast" : "slow"}]
    set corner_args [expr {$corner eq {} ? {} : [list -corner $corner]}]
    foreach {layer capacitance resistance} [set ${which}_layers] {
        set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance {*}$corner_args
    }
    foreach {cut resistance} [set ${which}_cuts] {
        set_layer_rc -via $cut -resistance $resistance {*}$corner_args
    }
    lassign [set ${which}_signal_wire] capacitance resistance
    set_wire_rc -signal -capacitance $capacitance -resistance $resistance {*}$corner_args
    set_wire_rc -clock -layer met3 {*}$corner_args
}
