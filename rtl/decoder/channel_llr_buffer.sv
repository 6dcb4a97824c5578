module channel_llr_buffer (
    input  logic         clk,
    input  logic         in_reset,
    input  logic         scan_en,

    input  logic         beat_valid,
    input  logic [63:0]  beat_data,
    input  logic         beat_last,
    input  logic         ready_now,
    output logic         ready_next,

    output logic         candidate_loaded,
    input  logic         release_candidate,
    output logic [15:0]  tag,
    output logic [7:0]   first_cce,
    output logic [3:0]   code_exponent,
    output logic [7:0]   information_length,
    output logic [3:0]   rnti_count,
    output logic [127:0] rntis,

    input  logic         read_enable,
    input  logic [5:0]   read_word,
    input  logic [1:0]   read_tag,
    input  logic         root_high,
    output logic [27:0]  root_upper,
    output logic [27:0]  root_lower,
    output logic         flags_valid,
    output logic [7:0]   flags
);

    localparam logic [1:0] TAG_UPPER = 2'd1;
    localparam logic [1:0] TAG_LOWER = 2'd2;
    localparam logic [1:0] TAG_FLAGS = 2'd3;

    logic [1:0]   queue_count;
    logic [64:0]  queue_head;
    logic [64:0]  queue_tail;
    logic [1:0]   queue_count_next;
    logic         head_valid;
    logic [64:0]  head_beat;
    logic         take;
    logic         queue_head_load;
    logic         queue_tail_load;
    logic [64:0]  queue_head_next;
    logic         queue_clk;

    logic [6:0]   beat_index;
    logic         load_half;
    logic [1:0]   half_full;
    logic         decode_half;


    logic         write_enable;
    logic [6:0]   write_address;
    logic [63:0]  write_data;
    logic         write_clk;
    logic [63:0]  clamped;

    logic [63:0]  macro_data;
    logic [1:0]   tag_macro;
    logic [1:0]   tag_captured;
    logic [63:0]  captured;
    logic [55:0]  held_upper;
    logic [55:28] held_lower;
    logic         captured_clk;
    logic         upper_clk;
    logic         lower_clk;

    // input queue of two beats
    assign head_valid = (queue_count != 2'd0) || beat_valid;
    assign head_beat = (queue_count != 2'd0) ? queue_head : {beat_last, beat_data};
    assign take = head_valid && !half_full[load_half];

    always_comb begin
        queue_count_next = queue_count;
        queue_head_load = 1'b0;
        queue_tail_load = 1'b0;
        queue_head_next = {beat_last, beat_data};
        case (queue_count)
            2'd0: begin
                if (beat_valid && !take) begin
                    queue_count_next = 2'd1;
                    queue_head_load = 1'b1;
                end
            end
            2'd1: begin
                if (take) begin
                    queue_count_next = beat_valid ? 2'd1 : 2'd0;
                    queue_head_load = beat_valid;
                end else if (beat_valid) begin
                    queue_count_next = 2'd2;
                    queue_tail_load = 1'b1;
                end
            end
            default: begin
                if (take) begin
                    queue_head_load = 1'b1;
                    queue_head_next = queue_tail;
                    queue_count_next = beat_valid ? 2'd2 : 2'd1;
                    queue_tail_load = beat_valid;
                end
            end
        endcase
    end

    // ready is registered, so the queue keeps room for the beat in the port register and for one
    // more that the present ready can admit
    assign ready_next = (queue_count_next == 2'd0) || ((queue_count_next == 2'd1) && !ready_now);

    always_ff @(posedge clk) begin
        if (in_reset) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count_next;
        end
    end

    clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (queue_head_load || queue_tail_load),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (queue_head_load) begin
            queue_head <= queue_head_next;
        end
        if (queue_tail_load) begin
            queue_tail <= {beat_last, beat_data};
        end
    end

    // candidate loading
    always_ff @(posedge clk) begin
        if (in_reset) begin
            beat_index <= 7'd0;
            load_half <= 1'b0;
            half_full <= 2'b00;
            decode_half <= 1'b0;
        end else begin
            if (take) begin
                if (head_beat[64]) begin
                    beat_index <= 7'd0;
                    load_half <= !load_half;
                end else if (beat_index != 7'd127) begin
                    beat_index <= beat_index + 7'd1;
                end
            end
            for (int half = 0; half < 2; half++) begin
                if (take && head_beat[64] && (load_half == half[0])) begin
                    half_full[half] <= 1'b1;
                end else if (release_candidate && (decode_half == half[0])) begin
                    half_full[half] <= 1'b0;
                end
            end
            if (release_candidate) begin
                decode_half <= !decode_half;
            end
        end
    end

    assign candidate_loaded = half_full[decode_half];

    // header fields of each half
    for (genvar half = 0; half < 2; half++) begin : g_header
        logic        header_load;
        logic        rnti_low_load;
        logic        rnti_high_load;
        logic [15:0] held_tag;
        logic [7:0]  held_cce;
        logic [3:0]  held_exponent;
        logic [7:0]  held_length;
        logic [3:0]  held_count;
        logic [63:0] held_rnti_low;
        logic [63:0] held_rnti_high;
        logic        header_clk;

        assign header_load = take && (load_half == 1'(half)) && (beat_index == 7'd0);
        assign rnti_low_load = take && (load_half == 1'(half)) && (beat_index == 7'd1);
        assign rnti_high_load = take && (load_half == 1'(half)) && (beat_index == 7'd2);

        clock_gate u_header_gate (
            .clk       (clk),
            .enable    (header_load || rnti_low_load || rnti_high_load),
            .in_reset  (in_reset),
            .scan_en   (scan_en),
            .gated_clk (header_clk)
        );

        always_ff @(posedge header_clk) begin
            if (header_load) begin
                held_tag <= head_beat[15:0];
                held_cce <= head_beat[23:16];
                held_length <= head_beat[41:34];
                held_count <= head_beat[56:53];
                if (head_beat[33]) begin
                    held_exponent <= 4'd9;
                end else if (head_beat[32]) begin
                    held_exponent <= 4'd8;
                end else if (head_beat[31]) begin
                    held_exponent <= 4'd7;
                end else begin
                    held_exponent <= 4'd6;
                end
            end
            if (rnti_low_load) begin
                held_rnti_low <= head_beat[63:0];
            end
            if (rnti_high_load) begin
                held_rnti_high <= head_beat[63:0];
            end
        end
    end

    assign tag = decode_half ? g_header[1].held_tag : g_header[0].held_tag;
    assign first_cce = decode_half ? g_header[1].held_cce : g_header[0].held_cce;
    assign code_exponent = decode_half ? g_header[1].held_exponent : g_header[0].held_exponent;
    assign information_length = decode_half ? g_header[1].held_length : g_header[0].held_length;
    assign rnti_count = decode_half ? g_header[1].held_count : g_header[0].held_count;
    assign rntis = decode_half ? {g_header[1].held_rnti_high, g_header[1].held_rnti_low}
                               : {g_header[0].held_rnti_high, g_header[0].held_rnti_low};

    // llr beats, with -64 stored as -63 because magnitudes have six bits
    for (genvar position = 0; position < 8; position++) begin : g_clamp
        assign clamped[7 * position +: 7] = (head_beat[7 * position +: 7] == 7'h40) ? 7'h41
                                                                                    : head_beat[7 * position +: 7];
    end
    assign clamped[63:56] = head_beat[63:56];

    always_ff @(posedge clk) begin
        if (in_reset) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= take && (beat_index >= 7'd3);
        end
    end

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (take),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_address <= {load_half, 6'(beat_index - 7'd3)};
        write_data <= clamped;
    end

    regfile_128x64 u_regfile (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  ({decode_half, read_word}),
        .read_data     (macro_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    ({64{1'b1}})
    );

    // read data and the words of a root pair
    always_ff @(posedge clk) begin
        if (in_reset) begin
            tag_macro <= 2'd0;
            tag_captured <= 2'd0;
        end else begin
            tag_macro <= read_enable ? read_tag : 2'd0;
            tag_captured <= tag_macro;
        end
    end

    clock_gate u_captured_gate (
        .clk       (clk),
        .enable    (tag_macro != 2'd0),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (captured_clk)
    );

    always_ff @(posedge captured_clk) begin
        captured <= macro_data;
    end

    clock_gate u_upper_gate (
        .clk       (clk),
        .enable    (tag_captured == TAG_UPPER),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
        held_upper <= captured[55:0];
    end

    clock_gate u_lower_gate (
        .clk       (clk),
        .enable    (tag_captured == TAG_LOWER),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
        held_lower <= captured[55:28];
    end

    assign root_upper = root_high ? held_upper[55:28] : held_upper[27:0];
    assign root_lower = root_high ? held_lower[55:28] : captured[27:0];
    assign flags_valid = (tag_captured == TAG_FLAGS);
    assign flags = captured[63:56];

endmodule
