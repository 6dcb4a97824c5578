module rate_recovery #(
    parameter logic [7:0] AREA_ROW = 8'd232
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              start,
    input  logic [1:0]        length_code,
    input  logic              repetition,
    input  logic [8:0]        punctured_count,
    input  logic [30:0]       scrambling_state,

    input  logic              group_valid,
    input  logic [47:0]       group_data,

    output logic              read_request,
    output logic [2:0]        read_bank,
    output logic [7:0]        read_row,
    output logic [2:0]        data_bank,
    input  logic [63:0]       read_data,

    output logic              write_request,
    output logic [2:0]        write_bank,
    output logic [7:0]        write_row,
    output logic [63:0]       write_data,
    output logic              busy
);

    logic [7:0]        scrambling_bits;
    logic [30:0]       unused_state;
    logic [7:0]        previous_bits;
    logic [15:0]       scrambling_window;
    logic [5:0]        word;
    logic              wrapped;
    logic [5:0]        last_word;
    logic [7:0][5:0]   descrambled;

    logic [3:1]        stage_valid;
    logic [3:1]        stage_read;
    logic [3:1][5:0]   stage_word;
    logic [3:1][47:0]  stage_values;
    logic              stage_gated_clk;

    logic [63:0]       old_word;

    assign last_word = (6'd16 << length_code) - 6'd1;

    // descrambling, c(k) for k = 8 g + i - punctured_count mod 8
    gold_sequence u_gold (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (start),
        .load_state (scrambling_state),
        .advance    (group_valid),
        .bits       (scrambling_bits),
        .state      (unused_state)
    );

    assign scrambling_window = {scrambling_bits, previous_bits};

    always_ff @(posedge clk) begin
        if (group_valid) begin
            previous_bits <= scrambling_bits;
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic [5:0] code;
            logic [5:0] magnitude_limited;
            code = group_data[6 * i +: 6];
            magnitude_limited = code == 6'b100000 ? 6'b100001 : code;
            if (scrambling_window[4'(8 + i) - {1'b0, punctured_count[2:0]}]) begin
                descrambled[i] = -magnitude_limited;
            end else begin
                descrambled[i] = magnitude_limited;
            end
        end
    end

    // Accumulator word of each group. Passes after the first read the word back.
    always_ff @(posedge clk) begin
        if (start) begin
            word <= punctured_count[8:3];
            wrapped <= 1'b0;
        end else if (group_valid) begin
            if (word == last_word) begin
                word <= '0;
                wrapped <= 1'b1;
            end else begin
                word <= word + 6'd1;
            end
        end
    end

    // The read of a group never meets the write of an earlier one on a bank: the written word
    // lags by one to three words, so the read needs no grant.
    assign read_request = group_valid && repetition && wrapped;
    assign read_bank = word[2:0];
    assign read_row = AREA_ROW + {5'b0, word[5:3]};

    // issue, read, data with the addition
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[2:1], group_valid};
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (group_valid || stage_valid[2:1] != 0),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage_gated_clk)
    );

    always_ff @(posedge stage_gated_clk) begin
        stage_read <= {stage_read[2:1], read_request};
        stage_word <= {stage_word[2:1], word};
        stage_values <= {stage_values[2:1], descrambled};
    end

    assign data_bank = stage_word[2][2:0];
    assign old_word = stage_read[3] ? read_data : '0;

    // accumulation, saturating at -127 and 127
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic [8:0] sum;
            sum = {old_word[8 * i + 7], old_word[8 * i +: 8]}
                + {{3{stage_values[3][6 * i + 5]}}, stage_values[3][6 * i +: 6]};
            if (sum[8] && sum[7:0] < 8'h81) begin
                write_data[8 * i +: 8] = 8'h81;
            end else if (!sum[8] && sum[7]) begin
                write_data[8 * i +: 8] = 8'h7f;
            end else begin
                write_data[8 * i +: 8] = sum[7:0];
            end
        end
    end

    assign write_request = stage_valid[3];
    assign write_bank = stage_word[3][2:0];
    assign write_row = AREA_ROW + {5'b0, stage_word[3][5:3]};
    assign busy = stage_valid != 0;

endmodule
