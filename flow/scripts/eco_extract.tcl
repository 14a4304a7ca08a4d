# Parasitics of a routed database at each corner, for the timing ECO
# Environment: ODB, SPEF_PREFIX, MAX_RC_RULES, MIN_RC_RULES

read_db $::env(ODB)

# Slow with the maximum RC, fast with the minimum, as sign-off extracts them
# The extractor rewrites the wires it reads and drops the router's patches, so it runs
# in a session of its own and the database is not written back.
define_process_corner -ext_model_index 0 rules
foreach {corner rules} [list slow $::env(MAX_RC_RULES) fast $::env(MIN_RC_RULES)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(SPEF_PREFIX)_$corner.spef
}
