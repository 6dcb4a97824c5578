module polar_list_decoder #(
    parameter int LIST_SIZE = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cand_valid,
    output logic        cand_ready,
    input  logic [63:0] cand_data,
    input  logic        cand_last,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,

    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

endmodule
