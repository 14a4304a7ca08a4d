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

set liberty_path $::env(OUT)/ouray_mer_$::env(CORNER).lib
write_timing_model -library_name ouray_mer_$::env(CORNER) $liberty_path

# Supply pins and area
# write_timing_model lists VPWR and VGND as plain inputs, which the gate netlist does not
# have, and ends the area without a semicolon. We turn both into supply pins with a
# voltage map at the library's voltage, and close the area, in the written file.
set channel [open $liberty_path]
set text [read $channel]
close $channel
if {![regexp {\n( *)nom_voltage *: *([0-9.]+);\n} $text -> indent voltage]} {
    error "no nom_voltage in $liberty_path"
}
set supplies "${indent}voltage_map(\"VPWR\", $voltage);\n${indent}voltage_map(\"VGND\", 0.00);\n"
regsub {\n *nom_voltage *: *[0-9.]+;\n} $text "&$supplies" text
foreach {supply type} {VPWR primary_power VGND primary_ground} {
    set plain "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
    set supply_pin "pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $type;\n    }"
    if {[regsub $plain $text $supply_pin text] != 1} {
        error "write_timing_model gave no plain pin $supply in $liberty_path"
    }
}
if {[regsub -line {^( *area : [0-9.]+) *$} $text {\1;} text] != 1} {
    error "no area line without a semicolon in $liberty_path"
}
set channel [open $liberty_path w]
puts -nonewline $channel $text
close $channel

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
