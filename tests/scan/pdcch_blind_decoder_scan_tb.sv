`timescale 1ns / 1ps

module pdcch_blind_decoder_scan_tb;

    logic        clk = 1'b0;
    logic [19:0] scan_in;
    wire  [19:0] scan_out;

    // both clocks shift at 10 ns from the same edge
    always #5 clk = ~clk;

    pdcch_blind_decoder dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .axi_clk       (clk),
        .axi_rst_n     (1'b1),
        .llr_valid     (1'b0),
        .llr_ready     (),
        .llr_data      (64'd0),
        .dci_valid     (),
        .dci_ready     (1'b0),
        .dci_data      (),
        .dci_last      (),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_shifter #(
        .CHAINS (20)
    ) shifter (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
