# libraries of the slow corner, macros last so that the cells set the time unit
read_liberty $::env(SLOW_LIB_FILES)

# scan flops take the place of the flip-flops after the floorplan
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]

# wire estimates
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# design
set parameters {}
if {[info exists ::env(VERILOG_TOP_PARAMS)]} {
    foreach {name value} $::env(VERILOG_TOP_PARAMS) {
        lappend parameters -parameter $name=$value
    }
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters $::env(VERILOG_FILES)

# keep every register of the source under its own name and polarity, so that sign-off's
# register match and equivalence hold, and scan swaps one cell for each flip-flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# netlist conventions of the flow
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set_thread_count $::env(NUM_CORES)

# the level's constraints source the sign-off command's procedures for port budgets
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# build
synthesize -effort high -stages $::env(RESULTS_DIR)/1_2_stages

# results
write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
report_results
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate -path_count 4 > $::env(REPORTS_DIR)/synth_estimate.txt
