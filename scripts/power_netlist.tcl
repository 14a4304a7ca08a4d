# Netlist of a database for the gate-level power run, with plain names and no physical cells

read_db $::env(ODB)
source [file join [file dirname [info script]] plain_names.tcl]

# Taps and fill have no Liberty model.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
