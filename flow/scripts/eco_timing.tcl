# Timing ECO on the routed database: repair on extracted parasitics, then reroute
# only the nets that the repair touched
# Environment: ODB, OUT, SDC, SLOW_LIBERTY, FAST_LIBERTY, RCX_RULES, PLATFORM_DIR,
# FLOW_SCRIPTS

define_corners slow fast
foreach liberty $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $liberty
}
foreach liberty $::env(FAST_LIBERTY) {
    read_liberty -corner fast $liberty
}
read_db $::env(ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# Extracted parasitics at both corners
set spef [file rootname $::env(OUT)]_pre_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(FLOW_SCRIPTS)/global_route_prepare.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.05

# Legalize the new and resized cells alone
# Every untouched cell is locked, so that only what the repair changed can move.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend touched $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
utl::report "ECO cells added or resized: [llength $touched]"

# Nets of those cells lose their wires and are routed again
set rerouted 0
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
utl::report "ECO nets rerouted: $rerouted"
global_route -end_incremental
detailed_route \
    -output_drc [file rootname $::env(OUT)]_eco_drc.rpt -verbose 0
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect

# Timing after the ECO, on parasitics extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(OUT)].spef
read_spef -corner slow [file rootname $::env(OUT)].spef
read_spef -corner fast [file rootname $::env(OUT)].spef
puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(OUT)
