proc bus {name width} {
    set ports {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
    return $ports
}

proc place_pin_row {ports edge layer from to} {
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        if {$edge eq "west"} {
            set location [list 0 $along]
        } else {
            set location [list $along 0]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# no pin on the notch edges, and none within 2 um of the ends of a span
set edge_margin 2.0

# west edge, bottom up, beside the demapper
set ingest [concat llr_valid llr_ready [bus llr_data 64]]
place_pin_row $ingest west M4 [expr {20.0 + $edge_margin}] [expr {165.0 - $edge_margin}]

# south edge, west to east: scan inputs, configuration slave, clocks and resets, then
# the DCI stream below the result queue and the scan outputs
set scan_inputs [concat scan_en [bus scan_in 20]]
set axi [concat \
    s_axi_awvalid s_axi_awready [bus s_axi_awaddr 12] \
    s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
    s_axi_arvalid s_axi_arready [bus s_axi_araddr 12] \
    s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2]]
set clocks {axi_clk axi_rst_n clk rst_n}
set dci [concat dci_valid dci_ready dci_last [bus dci_data 64]]
set scan_outputs [bus scan_out 20]
set south [concat $scan_inputs $axi $clocks $dci $scan_outputs]
place_pin_row $south south M5 [expr {10.0 + $edge_margin}] [expr {175.0 - $edge_margin}]

# every signal port has its pin
set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: $unplaced"
}
