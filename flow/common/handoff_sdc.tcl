# the constraints of one mode as the final database resolves them, so that they stand alone
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
