source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
# axi_clk is clk divided by two outside the block, so both are given from the same rising edge and
# every path between them is timed as an ordinary single-cycle path of clk
set period 1299
set axi_period 2598
if {$mode eq "scan_shift"} {
    set period 10000
    set axi_period 10000
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The integrator must bring axi_clk to its port within 20 ps of clk either way. The skew is added
# to the uncertainty of the crossings alone: as a source latency on axi_clk it would also fall on
# the paths from the axi_clk ports, where the timer credits no common clock to either side.
set port_skew 20
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {35 + $port_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $port_skew}]
}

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

# the CORESET banks have typical views only, so they get twice the derate of the cells
set banks [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# resets
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# LLR ingest
set llr_inputs [get_ports {llr_valid llr_data[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $llr_inputs
set_input_delay {*}$outside -min 0 $llr_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports llr_ready]
set_output_delay {*}$outside -min 0 [get_ports llr_ready]

# DCI output
set dci_outputs [get_ports {dci_valid dci_data[*] dci_last}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports dci_ready]
set_input_delay {*}$outside -min 0 [get_ports dci_ready]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $dci_outputs
set_output_delay {*}$outside -min 0 $dci_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max [expr {0.45 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.45 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan
# chain 16 holds the axi_clk registers and the other chains the clk registers. scan_en reaches
# both domains but is budgeted against clk alone, because an axi_clk edge is always a clk edge.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain != 16} {
        lappend clk_scan_inputs scan_in\[$chain\]
        lappend clk_scan_outputs scan_out\[$chain\]
    }
}
set clk_scan_inputs [get_ports [concat scan_en $clk_scan_inputs]]
set clk_scan_outputs [get_ports $clk_scan_outputs]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_outside -max [expr {0.40 * $axi_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[16]}]
