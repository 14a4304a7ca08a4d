# Hand-off: the SDC of one mode, with the port delays resolved on the built tree
# Environment: ODB, OUT, MODE, SPEF, LIBERTY

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
write_sdc -no_timestamp $::env(OUT)/ouray_mer_$::env(MODE).sdc
