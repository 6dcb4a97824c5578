source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clock
set period 1299
if {$mode eq "scan_shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
# the flow leaves scan_en free, so that shift paths get hold repair
if {$mode eq "func"} {
    # functional mode runs with the scan multiplexers on their data inputs
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "scan_shift"} {
    # the tester holds scan_en high for the whole shift
    set_case_analysis 1 [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the regfiles have typical views only, so they get twice the derate of the cells
set regfiles [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $regfiles
set_timing_derate -late 1.10 -cell_delay $regfiles

# candidate and result streams
# the top keeps 60% of the period for its dispatcher, result queue and wires, and the partition gets 40%
set outside [at_mean_arrival clk]
set stream_budget [expr {0.6 * $period}]
set stream_inputs [get_ports {rst_n cand_valid cand_data[*] cand_last res_ready}]
set stream_outputs [get_ports {cand_ready res_valid res_data[*] res_last}]
set_input_delay {*}$outside -max $stream_budget $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_budget $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# scan
# scan_en crosses the top to all four copies before it fans out here, so it gets the streams' split
set_input_delay {*}$outside -max $stream_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# the top's own scan ports already take 40% of the shift period outside it, so the copies'
# scan ports get the streams' split as well, which leaves the top's wires 20%
set scan_budget [expr {0.6 * $period}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
