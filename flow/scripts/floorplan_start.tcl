# Before the floorplan step removes dead logic

# Respin flops
# The butterfly's stage-7 remainder-is-zero flops and the slicer's stage-3 overload flop
# have no reader in the base revision. The respin rewires the rounding carries and the
# overload flag to them, so the dead-logic sweep must keep them.
set kept 0
set overload_kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_fft_butterfly/remainder_zero_7*} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
    if {[string match {u_eq_slicer/overload_3*} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr overload_kept
    }
}
if {$kept != 4} {
    utl::error FLW 903 "expected 4 remainder-is-zero flops in the butterfly, found $kept"
}
if {$overload_kept != 1} {
    utl::error FLW 904 "expected 1 overload flop in the slicer, found $overload_kept"
}

source [file join [file dirname [info script]] core_size.tcl]
