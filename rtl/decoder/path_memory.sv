module path_memory (
    input  logic        clk,
    input  logic        in_reset,
    input  logic        scan_en,

    input  logic        read_enable,
    input  logic [5:0]  read_address,
    input  logic        capture,
    output logic [63:0] read_data,

    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic [63:0] macro_data;
    logic        capture_clk;

    regfile_64x64 u_regfile (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (macro_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

    // macro output register
    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= macro_data;
    end

endmodule
