# Hand-off: SPEF and Liberty of one corner, alone in its session
# Environment: ODB, OUT, CORNER, RC_RULES, LIBERTY

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(OUT)/ouray_mer_$::env(CORNER).spef
read_spef $::env(OUT)/ouray_mer_$::env(CORNER).spef

# Functional timing on the built tree
# The view must leave the port drivers to the chip level, so set_driving_cell is skipped
# while the SDC is read. Otherwise its delay would be counted into every arc of the view.
set ::clock_tree_built 1
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename ignored_set_driving_cell set_driving_cell

write_timing_model -library_name ouray_mer_$::env(CORNER) $::env(OUT)/ouray_mer_$::env(CORNER).lib
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
