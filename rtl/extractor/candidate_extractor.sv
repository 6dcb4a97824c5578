module candidate_extractor (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              start,
    output logic              done,
    output logic [9:0]        candidate_total,

    input  logic [8:0]        n_rb,
    input  logic [1:0]        symbols,
    input  logic              interleaved,
    input  logic [1:0]        bundle_code,
    input  logic [1:0]        rows_code,
    input  logic [8:0]        n_shift,
    input  logic [3:0]        coreset_id,
    input  logic [6:0]        slot,
    input  logic [15:0]       n_id,
    input  logic [15:0]       c_rnti,
    input  logic [7:0][15:0]  rnti,
    input  logic [3:0][25:0]  ss_config,
    input  logic [3:0][15:0]  ss_sizes,

    output logic [7:0]        bank_enable,
    output logic [7:0]        bank_write,
    output logic [7:0][7:0]   bank_address,
    output logic [7:0][63:0]  bank_write_data,
    input  logic [7:0][63:0]  bank_read_data,

    output logic              cand_valid,
    input  logic              cand_ready,
    output logic [63:0]       cand_data,
    output logic              cand_last
);

endmodule
