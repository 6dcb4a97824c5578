set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_dont_use $::env(DONT_USE_CELLS)

# the same change and placement as the session whose leaf hold was timed
global_route -start_incremental
source [file join [file dirname [info script]] change.tcl]
set file [open $::env(RESULTS_DIR)/eco_c_cells.txt]
set placed 0
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "added"} {
        lassign $line kind name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [master_of $inst] ne $master || [$inst getLocation] ne [list $x $y]
            || [$inst getOrient] ne $orient} {
            error "eco: $name differs from the placement whose hold was timed"
        }
        incr placed
    }
}
close $file
if {$placed != [llength $new_cells]} {
    error "eco: $placed cells were timed, [llength $new_cells] are placed"
}

# the changed nets alone are routed again
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_c_route_drc.rpt -verbose 0

# fill and supplies
filler_placement -prefix ${prefix}fill_ $::env(FILL_CELLS)
global_connect
check_placement

write_chains $::env(C_CHAINS) $::env(RESULTS_DIR)/scan_chains.tsv $stitched_chain
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
