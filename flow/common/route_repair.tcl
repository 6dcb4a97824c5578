# design rules, repaired on the extracted routes
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] extraction.tcl]
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_routes $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set before [cell_snapshot]
global_route -start_incremental
repair_design_helper
route_changes $before 5_2_route_repair
