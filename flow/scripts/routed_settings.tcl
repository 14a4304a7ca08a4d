# Global routing settings on a routed database, for the ECO and the respin

# The clock trunks' rule was made at global routing and is in the database, and a
# second create_ndr stops with ODB-1005, so the hook's create_ndr is skipped when the
# rule exists. The trunks then go back to the default rule, as after global routing,
# so that no route of this session is drawn wide.
rename create_ndr flow_create_ndr
proc create_ndr {args} {
    if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
        flow_create_ndr {*}$args
    }
}
source [file join $::env(FLOW_SCRIPTS) global_route_prepare.tcl]
rename create_ndr {}
rename flow_create_ndr create_ndr

foreach name $::clock_trunks {
    [[ord::get_db_block] findNet $name] setNonDefaultRule NULL
}
