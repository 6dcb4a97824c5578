module gold_sequence (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic [30:0] load_state,
    input  logic        advance,
    output logic [7:0]  bits,
    output logic [30:0] state
);

    // first sequence 1600 steps after its fixed start, so that a load begins at c(0)
    localparam logic [30:0] FIRST_AT_OFFSET = 31'h5e485840;

    logic [30:0] first;
    logic [30:0] second;
    logic [7:0]  first_feedback;
    logic [7:0]  second_feedback;
    logic        gated_clk;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            first_feedback[i] = first[i + 3] ^ first[i];
            second_feedback[i] = second[i + 3] ^ second[i + 2] ^ second[i + 1] ^ second[i];
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (load | advance),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (load) begin
            first <= FIRST_AT_OFFSET;
            second <= load_state;
        end else begin
            first <= {first_feedback, first[30:8]};
            second <= {second_feedback, second[30:8]};
        end
    end

    assign bits = first[7:0] ^ second[7:0];
    assign state = second;

endmodule
