module candidate_dispatcher (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cand_valid,
    output logic        cand_ready,
    input  logic [63:0] cand_data,
    input  logic        cand_last,

    input  logic [3:0]  decoder_ready,

    output logic [3:0]  slice_valid,
    input  logic [3:0]  slice_ready,
    output logic [63:0] slice_data,
    output logic        slice_last
);

    logic       head_valid;
    logic       head_ready;
    logic       head_last;
    logic [3:0] decoder_free;
    logic       locked;
    logic [1:0] target;
    logic [1:0] pointer;
    logic [1:0] grant;
    logic       grant_valid;
    logic       head_transfer;

    stream_slice #(
        .WIDTH (65)
    ) u_input_slice (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (cand_valid),
        .in_ready  (cand_ready),
        .in_data   ({cand_last, cand_data}),
        .out_valid (head_valid),
        .out_ready (head_ready),
        .out_data  ({head_last, slice_data})
    );

    assign slice_last = head_last;

    // the partitions' cand_ready, registered on its way from the far pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decoder_free <= '0;
        end else begin
            decoder_free <= decoder_ready;
        end
    end

    // round-robin choice of a free decoder
    always_comb begin
        grant = pointer;
        grant_valid = 1'b0;
        for (int k = 3; k >= 0; k--) begin
            if (decoder_free[2'(pointer + 2'(k))]) begin
                grant = 2'(pointer + 2'(k));
                grant_valid = 1'b1;
            end
        end
    end

    // one whole candidate to the chosen decoder
    always_comb begin
        for (int d = 0; d < 4; d++) begin
            slice_valid[d] = locked & head_valid & (target == 2'(d));
        end
    end

    assign head_ready = locked & slice_ready[target];
    assign head_transfer = head_valid & head_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked <= 1'b0;
            target <= '0;
            pointer <= '0;
        end else if (!locked) begin
            if (head_valid & grant_valid) begin
                locked <= 1'b1;
                target <= grant;
                pointer <= grant + 2'd1;
            end
        end else if (head_transfer & head_last) begin
            locked <= 1'b0;
        end
    end

endmodule
