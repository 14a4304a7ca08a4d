# Instance and net names without dividers, brackets or punctuation
# OpenSTA's SAIF reader takes no '/' (nor ':' or '$', which Yosys leaves in the names of
# function results) in a name, even escaped, so the netlist that is
# simulated and the database that is timed both get these names. Port nets keep theirs.
set plain_block [ord::get_db_block]
set plain_objects [$plain_block getInsts]
foreach net [$plain_block getNets] {
    if {![llength [$net getBTerms]]} {
        lappend plain_objects $net
    }
}
foreach object $plain_objects {
    set name [$object getName]
    set plain [string map {/ __ \\[ _ \\] _ . _ : _ \$ _} $name]
    if {$plain ne $name && ![$object rename $plain]} {
        puts "plain_names: cannot rename $name to $plain"
        exit 1
    }
}
