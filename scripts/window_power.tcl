# Power of one activity window at the slow corner, by group, for scripts/idle_power.py

foreach name {ODB SAIF SCOPE LIBERTY} {
    if {![info exists ::env($name)]} {
        puts "window_power: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(ODB) $::env(SAIF) $::env(LIBERTY)] {
    if {![file readable $file]} {
        puts "window_power: cannot read $file"
        exit 1
    }
}

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(ODB)
read_sdc constraints/func.sdc
source flow/scripts/set_rc.tcl

# Wires from extraction once the layout is routed, else from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] plain_names.tcl]
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 6
