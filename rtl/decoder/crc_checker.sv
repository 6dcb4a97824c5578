module crc_checker #(
    parameter int LIST_SIZE = 5
) (
    input  logic                           clk,
    input  logic                           in_reset,
    input  logic                           scan_en,

    input  logic                           start,
    input  logic                           fanout,
    input  logic                           fanout_information,
    input  logic [LIST_SIZE-1:0]           parent,
    input  logic                           decided,
    input  logic [LIST_SIZE-1:0][23:0]     parity_all,
    input  logic [LIST_SIZE-1:0]           marked_all,
    input  logic [23:0]                    crc_xor,
    input  logic [7:0]                     crc_check,
    input  logic [7:0]                     crc_init,

    output logic [23:0]                    parity,
    output logic                           marked
);

    logic [23:0] parent_parity;
    logic        parent_marked;
    logic        expected;
    logic        failed;
    logic        parity_clk;

    always_comb begin
        parent_parity = '0;
        parent_marked = 1'b0;
        for (int path = 0; path < LIST_SIZE; path++) begin
            if (parent[path]) begin
                parent_parity = parent_parity | parity_all[path];
                parent_marked = parent_marked | marked_all[path];
            end
        end
    end

    // the start value of the 24 ones is kept apart and added where a bit is compared
    assign expected = |(crc_check & (parent_parity[23:16] ^ crc_init));
    assign failed = (crc_check != 8'd0) && (decided != expected);

    clock_gate u_parity_gate (
        .clk       (clk),
        .enable    (start || fanout),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (parity_clk)
    );

    always_ff @(posedge parity_clk) begin
        if (start) begin
            parity <= '0;
            marked <= 1'b0;
        end else if (fanout_information) begin
            parity <= parent_parity ^ ({24{decided}} & crc_xor);
            marked <= parent_marked || failed;
        end else begin
            parity <= parent_parity;
            marked <= parent_marked;
        end
    end

endmodule
