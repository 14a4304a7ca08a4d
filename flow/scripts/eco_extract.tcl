# Parasitics of a routed database at one corner, for the timing ECO
# Environment: ODB, RC_RULES, SPEF

# The extractor rewrites the wires it reads and drops the router's patches, so it runs
# in a session of its own and the database is not written back.
if {![file exists $::env(RC_RULES)]} {
    utl::error FLW 20 "no extraction rules $::env(RC_RULES)"
}
read_db $::env(ODB)
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
