module sequential_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [16:0] dividend,
    input  logic [9:0]  divisor,
    output logic        busy,
    output logic [9:0]  quotient,
    output logic [8:0]  remainder
);

    logic [4:0]  steps;
    logic [16:0] bits;
    logic [9:0]  partial;
    logic [9:0]  held_divisor;
    logic [10:0] shifted;
    logic        gated_clk;

    assign shifted = {partial, bits[16]};
    assign quotient = bits[9:0];
    assign remainder = partial[8:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            steps <= '0;
        end else if (start) begin
            steps <= 5'd17;
        end else if (steps != 0) begin
            steps <= steps - 5'd1;
        end
    end

    assign busy = steps != 0;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (start | busy),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // restoring division, one quotient bit a cycle from the top
    always_ff @(posedge gated_clk) begin
        if (start) begin
            bits <= dividend;
            partial <= '0;
            held_divisor <= divisor;
        end else if (shifted >= {1'b0, held_divisor}) begin
            bits <= {bits[15:0], 1'b1};
            partial <= 10'(shifted - {1'b0, held_divisor});
        end else begin
            bits <= {bits[15:0], 1'b0};
            partial <= shifted[9:0];
        end
    end

endmodule
