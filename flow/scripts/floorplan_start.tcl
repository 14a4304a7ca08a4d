# Before the floorplan step removes dead logic

# Round-half-even flops
# The butterfly's stage-7 remainder-is-zero flops have no reader in the base revision.
# The respin rewires the rounding carries to them, so the dead-logic sweep must keep them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_fft_butterfly/remainder_zero_7*} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept != 4} {
    utl::error FLW 903 "expected 4 remainder-is-zero flops in the butterfly, found $kept"
}

source [file join [file dirname [info script]] core_size.tcl]
