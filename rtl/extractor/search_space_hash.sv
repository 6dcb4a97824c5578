module search_space_hash (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [3:0]  coreset_id,
    input  logic [6:0]  slot,
    input  logic [15:0] c_rnti,
    output logic        busy,
    output logic [16:0] value
);

    logic [15:0] multiplier;
    logic [15:0] multiplier_bits;
    logic [16:0] product;
    logic [17:0] total;
    logic [16:0] product_next;
    logic [3:0]  step;
    logic        reducing;
    logic [6:0]  rounds;
    logic        gated_clk;

    // A_p of TS 38.213 section 10.1 for p mod 3 = 0, 1, 2
    always_comb begin
        case (coreset_id)
            4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: multiplier = 16'd39827;
            4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       multiplier = 16'd39829;
            default:                              multiplier = 16'd39839;
        endcase
    end

    // One round of 16 steps for each slot. A step doubles the product and adds Y for a one bit of
    // A_p, and the next cycle reduces the sum below 65537.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            reducing <= 1'b0;
            step <= '0;
            rounds <= '0;
        end else if (start) begin
            busy <= 1'b1;
            reducing <= 1'b0;
            step <= 4'd15;
            rounds <= slot;
        end else if (busy) begin
            reducing <= !reducing;
            if (reducing) begin
                step <= step - 4'd1;
                if (step == 0) begin
                    if (rounds == 0) begin
                        busy <= 1'b0;
                    end
                    rounds <= rounds - 7'd1;
                end
            end
        end
    end

    always_comb begin
        if (total >= 18'd131074) begin
            product_next = 17'(total - 18'd131074);
        end else if (total >= 18'd65537) begin
            product_next = 17'(total - 18'd65537);
        end else begin
            product_next = 17'(total);
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (start | busy),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (start) begin
            value <= {1'b0, c_rnti};
            product <= '0;
            multiplier_bits <= multiplier;
        end else if (!reducing) begin
            total <= {product, 1'b0} + (multiplier_bits[15] ? {1'b0, value} : 18'd0);
        end else if (step != 0) begin
            product <= product_next;
            multiplier_bits <= {multiplier_bits[14:0], 1'b0};
        end else begin
            value <= product_next;
            product <= '0;
            multiplier_bits <= multiplier;
        end
    end

endmodule
