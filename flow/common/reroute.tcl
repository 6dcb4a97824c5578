# master and location of every cell, by name
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Legalizes the cells that a repair added or resized around the others, which stay where they
# are, and routes again only the nets of new, resized or moved cells. The caller opens the
# incremental global route before the repair.
proc route_changes {before stage} {
    set block [ord::get_db_block]
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set moved [expr {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
        if {$moved || $inst in $changed} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$stage: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -verbose 0
}
