# port delays count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
