set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file join [file dirname [info script]] change.tcl]

# the placement that the routing session must repeat, and the leaf whose hold is timed
set file [open $::env(RESULTS_DIR)/eco_c_cells.txt w]
puts $file "leaf [$leaf getName]"
puts $file "chain $stitched_chain [$from getName] [$to getName]"
foreach inst $new_cells {
    puts $file "added [$inst getName] [master_of $inst] [$inst getLocation] [$inst getOrient]"
}
foreach item $removed_cells {
    puts $file "removed [join $item]"
}
foreach name $removed_fill {
    puts $file "fill $name"
}
close $file
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_place.odb
