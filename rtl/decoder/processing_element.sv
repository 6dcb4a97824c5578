module processing_element (
    input  logic       g_mode,
    input  logic       partial_sum,
    input  logic [6:0] upper,
    input  logic [6:0] lower,
    output logic [6:0] result,
    output logic [5:0] magnitude
);

    logic [5:0] upper_magnitude;
    logic [5:0] lower_magnitude;
    logic [5:0] least_magnitude;
    logic       negative;
    logic [6:0] f_result;
    logic [7:0] upper_wide;
    logic [7:0] addend;
    logic [7:0] sum;
    logic [6:0] negated_sum;
    logic [6:0] g_result;
    logic [5:0] g_magnitude;

    // f: smaller magnitude, negative when exactly one input is
    assign upper_magnitude = upper[6] ? 6'(-upper) : upper[5:0];
    assign lower_magnitude = lower[6] ? 6'(-lower) : lower[5:0];
    assign least_magnitude = (upper_magnitude < lower_magnitude) ? upper_magnitude : lower_magnitude;
    assign negative = upper[6] ^ lower[6];
    assign f_result = negative ? 7'(-{1'b0, least_magnitude}) : {1'b0, least_magnitude};

    // g: lower plus or minus upper, saturated to 63
    assign upper_wide = {upper[6], upper};
    assign addend = partial_sum ? 8'(-upper_wide) : upper_wide;
    assign sum = {lower[6], lower} + addend;

    always_comb begin
        if (!sum[7] && sum[6]) begin
            g_result = 7'd63;
        end else if (sum[7] && (sum[6:0] < 7'h41)) begin
            g_result = 7'h41;
        end else begin
            g_result = sum[6:0];
        end
    end

    // magnitude of a leaf, formed beside the sum so that no negation follows the result
    assign negated_sum = 7'((partial_sum ? upper_wide : 8'(-upper_wide)) - {lower[6], lower});
    assign g_magnitude = sum[7] ? (negated_sum[6] ? 6'd63 : negated_sum[5:0])
                                : (sum[6] ? 6'd63 : sum[5:0]);

    assign result = g_mode ? g_result : f_result;
    assign magnitude = g_mode ? g_magnitude : least_magnitude;

endmodule
