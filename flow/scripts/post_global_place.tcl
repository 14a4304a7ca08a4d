# After global placement: spares first, so that the scan stitch takes in their flops

source [file join [file dirname [info script]] spares.tcl]

# supplies of the spares
global_connect

source [file join [file dirname [info script]] scan_stitch.tcl]
