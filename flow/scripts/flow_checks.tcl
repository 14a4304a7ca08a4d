# Constraints, macros and supplies of a placed database: openroad -exit flow_checks.tcl
# with ODB, SDC and LIBERTY in the environment. Exits 1 on any failure.

set failures {}

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Constraint names
# Each pattern of each get_ command in the SDC must match something, so the
# commands are wrapped while the SDC is read.
namespace eval sdc_names {
    variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_names::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set patterns [lindex $args end]
        set options [lrange $args 0 end-1]
        if {[string match -* $patterns] || [lsearch -exact $options -of_objects] >= 0} {
            set patterns [list {}]
        }
        foreach pattern $patterns {
            set arguments [expr {$pattern eq "" ? $args : [concat $options [list $pattern]]}]
            if {![llength [::sdc_names::COMMAND {*}$arguments]]} {
                lappend ::sdc_names::unmatched "COMMAND $arguments"
            }
        }
        return [::sdc_names::COMMAND {*}$args]
    }]
}
if {[catch {read_sdc $::env(SDC)} message]} {
    lappend failures "$::env(SDC): $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sdc_names::$command ::$command
}
foreach miss $::sdc_names::unmatched {
    lappend failures "$::env(SDC): $miss matches nothing"
}

# Unconstrained endpoints, unclocked registers, loops
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "$::env(SDC): check_setup reports the items above"
}

# Macros: fixed, on the manufacturing grid, inside the core, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
            [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 9} {
    lappend failures "[llength $macros] macros, expected 9"
}

# Supplies: every supply pin on a supply net, and each net one connected grid
# Placed cells are not on their rows until detailed placement, so the grid is checked
# with the macros and fixed cells only.
set supply_pins {^(VPWR|VGND|VPB|VNB|vccd1|vssd1)$}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![regexp $supply_pins [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "Flow checks on $::env(ODB) with $::env(SDC): [llength $failures] failed"
    exit 1
}
puts "Flow checks on $::env(ODB) with $::env(SDC): all passed"
