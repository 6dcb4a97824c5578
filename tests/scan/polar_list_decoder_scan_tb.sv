`timescale 1ns / 1ps

module polar_list_decoder_scan_tb;

    logic       clk = 1'b0;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    // shift clock, 10 ns
    always #5 clk = ~clk;

    polar_list_decoder dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .cand_valid (1'b0),
        .cand_ready (),
        .cand_data  (64'd0),
        .cand_last  (1'b0),
        .res_valid  (),
        .res_ready  (1'b0),
        .res_data   (),
        .res_last   (),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    scan_shifter #(
        .CHAINS (4)
    ) shifter (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
