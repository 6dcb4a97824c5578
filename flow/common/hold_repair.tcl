# Hold is repaired on the extracted routes in a session with the fast corner alone, as sign-off
# times it. With both corners loaded, the fast libraries lose the non-unate arcs of the XOR and
# XNOR cells, and the port delays take their reference register from the arrivals of both
# corners, so the flow read up to 13 ps more hold at some ends than sign-off did.
# The database is read with the constraints themselves, because the written ones name the slow
# library in set_driving_cell.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] reroute.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The port delays take their reference register from the clock arrivals when the constraints
# are read, so the extracted routes come first, and again after the constraints, whose loads
# are timed wrongly until then.
source [file join [file dirname [info script]] extraction.tcl]
set spef $::env(RESULTS_DIR)/5_4_hold.spef
extract_routes $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
read_spef $spef
report_worst_slack -min

set before [cell_snapshot]
remove_fillers
global_route -start_incremental
repair_timing_helper -hold
route_changes $before 5_4_hold

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
