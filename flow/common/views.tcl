# one corner a session: with several corners loaded, every view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set cells [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
set libraries [concat $::env($cells) $::env(ADDITIONAL_LIBS)]

# a top reads its partitions by their views of the same corner
if {[info exists ::env(PARTITION_VIEWS)]} {
    lappend libraries $::env(PARTITION_VIEWS)/$::env(PARTITION_NAME)_$corner.lib
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)

# the extraction reaches the timer only through SPEF; without it the model leaves the tree's
# wires out of the clock insertion, about 50 ps at the slow corner
file mkdir $::env(VIEW_DIR)
source [file join [file dirname [info script]] extraction.tcl]
set spef $::env(VIEW_DIR)/${name}_$corner.spef
extract_routes $spef
read_spef $spef

# the model would count the driving cell of the clock port into every arc, so the
# constraints are read without set_driving_cell
set source [open $::env(CONSTRAINTS_FILE)]
set constraints [open $::env(VIEW_DIR)/${name}_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match *set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $::env(VIEW_DIR)/${name}_views.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
