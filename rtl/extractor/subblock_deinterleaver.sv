module subblock_deinterleaver #(
    parameter logic [7:0] AREA_ROW = 8'd232
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic [7:0]   slot_row,
    input  logic [1:0]   length_code,
    input  logic [8:0]   punctured_count,
    input  logic [9:0]   shortened_start,

    output logic         read_request,
    output logic [2:0]   read_bank,
    output logic [7:0]   read_row,
    input  logic         read_grant,
    output logic [2:0]   data_bank,
    input  logic [63:0]  read_data,

    output logic         query_valid,
    output logic [5:0]   query_row,
    input  logic [7:0]   information,

    output logic         write_request,
    output logic [2:0]   write_bank,
    output logic [7:0]   write_row,
    output logic [63:0]  write_data,
    output logic         busy
);

    logic              split;
    logic [5:0]        last_row;
    logic              row_done;
    logic [5:0]        row;
    logic              part;
    logic              complete;
    logic [5:0]        next_row;
    logic              next_part;
    logic [6:0]        next_first;
    logic [6:0]        next_second;
    logic [6:0]        next_run;
    logic              half;

    logic [3:1]        stage_valid;
    logic [3:1]        stage_complete;
    logic [3:1][5:0]   stage_row;
    logic [2:1][2:0]   stage_bank;
    logic [3:1]        stage_half;
    logic [6:0]        final_first;
    logic [6:0]        final_second;
    logic [7:0]        punctured;
    logic [7:0]        shortened;

    logic [31:0]       half_data;
    logic [31:0]       held;
    logic [63:0]       accumulators;

    // N = 128 takes the two halves of a beat from two accumulator words
    assign split = length_code == 2'd0;
    assign last_row = (6'd16 << length_code) - 6'd1;
    assign complete = !split || part;
    assign row_done = complete && row == last_row;

    // address of the read after the current one, looked up ahead of its grant
    always_comb begin
        if (start) begin
            next_row = '0;
            next_part = 1'b0;
        end else begin
            next_row = complete ? row + 6'd1 : row;
            next_part = split && !part;
        end
    end

    subblock_position u_issue_position (
        .row           (next_row),
        .length_code   (length_code),
        .first_run     (next_first),
        .second_run    (next_second)
    );

    assign next_run = next_part ? next_second : next_first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_request <= 1'b0;
        end else if (start) begin
            read_request <= 1'b1;
        end else if (read_grant && row_done) begin
            read_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start || read_grant) begin
            row <= next_row;
            part <= next_part;
            read_bank <= next_run[3:1];
            read_row <= AREA_ROW + {5'b0, next_run[6:4]};
            half <= next_run[0];
        end
    end

    // granted, issued, read, data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[2:1], read_grant};
        end
    end

    always_ff @(posedge clk) begin
        stage_complete <= {stage_complete[2:1], complete};
        stage_row <= {stage_row[2:1], row};
        stage_bank <= {stage_bank[1], read_bank};
        stage_half <= {stage_half[2:1], half};
    end

    assign query_valid = stage_valid[1] && stage_complete[1];
    assign query_row = stage_row[1];

    // punctured positions 0, shortened ones 127, then the limit to -63..63
    subblock_position u_final_position (
        .row           (stage_row[2]),
        .length_code   (length_code),
        .first_run     (final_first),
        .second_run    (final_second)
    );

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            logic [8:0] position;
            position = {i < 4 ? final_first : final_second, 2'(i % 4)};
            punctured[i] <= position < punctured_count;
            shortened[i] <= {1'b0, position} >= shortened_start;
        end
    end

    assign data_bank = stage_bank[2];
    assign half_data = stage_half[3] ? read_data[63:32] : read_data[31:0];

    always_ff @(posedge clk) begin
        if (stage_valid[3] && !stage_complete[3]) begin
            held <= half_data;
        end
    end

    assign accumulators = split ? {half_data, held} : read_data;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic [7:0] value;
            if (punctured[i]) begin
                value = 8'd0;
            end else if (shortened[i]) begin
                value = 8'd127;
            end else begin
                value = accumulators[8 * i +: 8];
            end
            if (!value[7] && value[6]) begin
                write_data[7 * i +: 7] = 7'd63;
            end else if (value[7] && value < 8'hc1) begin
                write_data[7 * i +: 7] = 7'h41;
            end else begin
                write_data[7 * i +: 7] = value[6:0];
            end
        end
        write_data[63:56] = information;
    end

    assign write_request = stage_valid[3] && stage_complete[3];
    assign write_bank = stage_row[3][2:0];
    assign write_row = slot_row + {5'b0, stage_row[3][5:3]};
    assign busy = read_request || stage_valid != 0;

endmodule
