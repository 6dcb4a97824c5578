set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# the round starts from the sign-off parasitics of the database that it reads
proc read_signoff_parasitics {} {
    read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
    read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
}
read_signoff_parasitics

proc report_round {stage} {
    set file [open $::env(REPORTS_DIR)/eco_$stage.txt w]
    puts $file [format "setup WNS, slow   %8.1f ps" [worst_slack -max -corner slow]]
    puts $file [format "setup TNS, slow   %8.1f ps" [total_negative_slack -max -corner slow]]
    puts $file [format "hold WNS, fast    %8.1f ps" [worst_slack -min -corner fast]]
    puts $file [format "hold TNS, fast    %8.1f ps" [total_negative_slack -min -corner fast]]
    close $file
    puts [exec cat $::env(REPORTS_DIR)/eco_$stage.txt]
    report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1 \
        > $::env(REPORTS_DIR)/eco_${stage}_setup.rpt
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $::env(REPORTS_DIR)/eco_${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1 \
        > $::env(REPORTS_DIR)/eco_${stage}_hold.rpt
}
report_round start

# cells as they stand before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# sizing and Vt swap come first, then buffers, clones and split loads; the repair rebuilds no
# logic and moves no cell that it does not change
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# legalize the new and resized cells around the others, which are locked in place
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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

# nets of changed and moved cells are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
    if {$moved || [lsearch -exact $changed $inst] >= 0} {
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
puts "eco: [llength $changed] cells added or changed, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 0

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
