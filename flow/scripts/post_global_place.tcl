# After global placement: spares first, so that the scan stitch takes in their flops

source [file join [file dirname [info script]] spares.tcl]

# Supplies of the spares
# global_connect skips dont_touch cells (ODB-0383), so the spare gates are released
# while their supply pins are joined.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

source [file join [file dirname [info script]] scan_stitch.tcl]
