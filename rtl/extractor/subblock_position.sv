module subblock_position (
    input  logic [5:0] row,
    input  logic [1:0] length_code,
    output logic [6:0] first_run,
    output logic [6:0] second_run
);

    logic [4:0] first_block;
    logic [4:0] second_block;
    logic [4:0] first_pattern;
    logic [4:0] second_pattern;

    // inverse of the sub-block interleaver pattern of TS 38.212 Table 5.4.1.1-1
    function automatic logic [4:0] inverse_pattern(input logic [4:0] block);
        case (block)
            5'd3:    return 5'd4;
            5'd4:    return 5'd3;
            5'd9:    return 5'd10;
            5'd10:   return 5'd12;
            5'd11:   return 5'd14;
            5'd12:   return 5'd16;
            5'd13:   return 5'd18;
            5'd14:   return 5'd20;
            5'd15:   return 5'd22;
            5'd16:   return 5'd9;
            5'd17:   return 5'd11;
            5'd18:   return 5'd13;
            5'd19:   return 5'd15;
            5'd20:   return 5'd17;
            5'd21:   return 5'd19;
            5'd22:   return 5'd21;
            5'd27:   return 5'd28;
            5'd28:   return 5'd27;
            default: return block;
        endcase
    endfunction

    always_comb begin
        case (length_code)
            2'd2:    first_block = row[5:1];
            2'd1:    first_block = row[4:0];
            default: first_block = {row[3:0], 1'b0};
        endcase
        second_block = {row[3:0], 1'b1};
        first_pattern = inverse_pattern(first_block);
        second_pattern = inverse_pattern(second_block);
        case (length_code)
            2'd2: begin
                first_run = {first_pattern, row[0], 1'b0};
                second_run = {first_pattern, row[0], 1'b1};
            end
            2'd1: begin
                first_run = {1'b0, first_pattern, 1'b0};
                second_run = {1'b0, first_pattern, 1'b1};
            end
            default: begin
                first_run = {2'b0, first_pattern};
                second_run = {2'b0, second_pattern};
            end
        endcase
    end

endmodule
