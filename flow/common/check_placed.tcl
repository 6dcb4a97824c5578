source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set failures {}

# constraints
# the flow's own SDC is read again, with every query made to fail where one of its patterns finds nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::all_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set patterns {}
        set options {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {[string match -* $word]} {
                lappend options $word
                if {$word in {-of_objects -filter -hierarchical_separator}} {
                    incr index
                    lappend options [lindex $args $index]
                }
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [::all_QUERY -quiet {*}$options $pattern]]} {
                lappend ::unmatched "QUERY $pattern"
            }
        }
        uplevel 1 [list ::all_QUERY {*}$args]
    }]
}
read_sdc $::env(CONSTRAINTS_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::all_$query ::$query
}
foreach miss $::unmatched {
    lappend failures "constraint matches nothing: $miss"
}

# endpoints
# a first timing run builds the graph, so that only the check's own lines are captured
worst_slack -max
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -verbose}
if {[string trim $unconstrained] ne ""} {
    lappend failures "unconstrained:\n$unconstrained"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend failures "no macro found"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend failures "grid of [$net getName]: $message"
        }
    }
}

if {[llength $failures]} {
    puts [join $failures \n]
    error "placed design: [llength $failures] faults"
}
puts "placed design: constraints, endpoints, [llength $macros] macros and supplies are clean"
