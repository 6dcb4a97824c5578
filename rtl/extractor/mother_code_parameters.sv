module mother_code_parameters (
    input  logic       clk,
    input  logic [8:0] payload_crc_length,
    input  logic [2:0] level,
    output logic [1:0] length_code,
    output logic       repetition,
    output logic [8:0] punctured_count,
    output logic [9:0] shortened_start,
    output logic [8:0] low_limit
);

    logic [10:0] rate_matched;
    logic [8:0]  payload_last;
    logic [3:0]  payload_order;
    logic [3:0]  order;
    logic        puncturing;
    logic [9:0]  mother;
    logic [12:0] excess_high;
    logic [13:0] excess_low;
    logic [8:0]  high_limit;
    logic [8:0]  low_limit_value;

    assign rate_matched = 11'd108 << level;
    assign payload_last = payload_crc_length - 9'd1;

    always_comb begin
        payload_order = 4'd0;
        for (int b = 0; b < 9; b++) begin
            if (payload_last[b]) begin
                payload_order = 4'(b + 1);
            end
        end
    end

    // E = 108 L never meets the 9/8 condition, so n1 is ceil(log2 E) = 7 + level. K is at
    // least 25, so n2 is at least 8 and n never drops below 7.
    always_comb begin
        order = 4'd7 + {1'b0, level};
        if (4'd3 + payload_order < order) begin
            order = 4'd3 + payload_order;
        end
        if (order > 4'd9) begin
            order = 4'd9;
        end
    end

    always_ff @(posedge clk) begin
        length_code <= 2'(order - 4'd7);
        repetition <= {1'b0, rate_matched} >= 12'd1 << order;
        puncturing <= {1'b0, rate_matched} < 12'd1 << order
            && {1'b0, payload_crc_length, 4'b0} <= {rate_matched, 3'b0} - {3'b0, rate_matched};
    end

    // punctured and shortened positions, and the low positions frozen with puncturing
    assign mother = 10'd128 << length_code;
    assign excess_high = {2'b0, mother, 1'b0} + {3'b0, mother} - {1'b0, rate_matched, 1'b0} + 13'd3;
    assign excess_low = {1'b0, mother, 3'b0} + {4'b0, mother} - {1'b0, rate_matched, 2'b0} + 14'd15;
    assign high_limit = 9'(excess_high >> 2);
    assign low_limit_value = 9'(excess_low >> 4);

    always_ff @(posedge clk) begin
        punctured_count <= puncturing ? 9'(mother - rate_matched[9:0]) : '0;
        shortened_start <= !repetition && !puncturing ? rate_matched[9:0] : mother;
        if (!puncturing) begin
            low_limit <= '0;
        end else if ({rate_matched, 2'b0} >= {1'b0, mother, 1'b0} + {2'b0, mother}) begin
            low_limit <= high_limit;
        end else begin
            low_limit <= low_limit_value;
        end
    end

endmodule
