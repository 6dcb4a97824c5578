module result_builder #(
    parameter int LIST_SIZE = 5
) (
    input  logic                            clk,
    input  logic                            in_reset,
    input  logic                            scan_en,

    input  logic                            decode_start,
    input  logic                            finished,
    input  logic                            stopped,

    input  logic [LIST_SIZE-1:0]            active,
    input  logic [LIST_SIZE-1:0]            marked,
    input  logic [LIST_SIZE-1:0][23:0]      parity,
    input  logic [15:0]                     crc_init,
    input  logic [139:0]                    decided_bits,

    input  logic [15:0]                     tag,
    input  logic [7:0]                      first_cce,
    input  logic [7:0]                      information_length,
    input  logic [3:0]                      rnti_count,
    input  logic [127:0]                    rntis,

    output logic                            release_candidate,
    output logic                            promote,
    output logic [LIST_SIZE-1:0]            promote_path,

    output logic                            beat_valid,
    output logic [63:0]                     beat_data,
    output logic                            beat_last,
    input  logic                            beat_taken
);

    localparam int SLOT_BITS = (LIST_SIZE > 4) ? 3 : 2;

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_SCAN = 3'd1;
    localparam logic [2:0] STATE_PROMOTE = 3'd2;
    localparam logic [2:0] STATE_COPY = 3'd3;
    localparam logic [2:0] STATE_SHIFT = 3'd4;
    localparam logic [2:0] STATE_HEADER = 3'd5;
    localparam logic [2:0] STATE_PAYLOAD = 3'd6;

    logic [2:0]           state;
    logic                 pending;
    logic                 pending_fail;
    logic [SLOT_BITS-1:0] slot;
    logic [11:0]          decode_cycles;
    logic [11:0]          result_cycles;

    logic                 slot_usable;
    logic [15:0]          syndrome;
    logic [7:0]           match;
    logic                 found;
    logic [2:0]           match_index;
    logic                 slot_last;
    logic                 capture;
    logic                 capture_pass;

    logic                 passed;
    logic [2:0]           winner_index;
    logic [15:0]          winner_rnti;
    logic [15:0]          held_tag;
    logic [7:0]           held_cce;
    logic [7:0]           held_length;
    logic [139:0]         payload;
    logic [7:0]           shift;
    logic [1:0]           beat;
    logic [1:0]           beat_count;
    logic [7:0]           payload_size;
    logic                 header_clk;
    logic                 payload_clk;

    // unmarked path whose crc differs from its parity by one of the rntis
    assign slot_usable = active[slot] && !marked[slot];
    assign syndrome = parity[slot][15:0] ^ crc_init;

    always_comb begin
        found = 1'b0;
        match_index = 3'd0;
        for (int index = 7; index >= 0; index--) begin
            match[index] = (4'(index) < rnti_count) && (syndrome == rntis[16 * index +: 16]);
            if (match[index]) begin
                match_index = 3'(index);
            end
        end
        found = slot_usable && (match != 8'd0);
    end

    assign slot_last = !active[slot] || (slot == SLOT_BITS'(LIST_SIZE - 1));
    assign capture = (state == STATE_IDLE && pending && pending_fail)
                     || (state == STATE_SCAN && !found && slot_last)
                     || (state == STATE_COPY);
    assign capture_pass = (state == STATE_COPY);
    assign release_candidate = capture;

    // the winner reaches slot 0 through the selection copy, one cycle after the promotion
    assign promote = (state == STATE_SCAN) && found;
    assign promote_path = LIST_SIZE'(1) << slot;

    always_ff @(posedge clk) begin
        if (in_reset) begin
            state <= STATE_IDLE;
            pending <= 1'b0;
            pending_fail <= 1'b0;
            slot <= '0;
            beat <= 2'd0;
        end else begin
            if (finished || stopped) begin
                pending <= 1'b1;
                pending_fail <= stopped;
            end else if (state == STATE_IDLE && pending) begin
                pending <= 1'b0;
            end
            case (state)
                STATE_IDLE: begin
                    slot <= '0;
                    if (pending) begin
                        state <= pending_fail ? STATE_HEADER : STATE_SCAN;
                    end
                end
                STATE_SCAN: begin
                    if (found) begin
                        state <= STATE_PROMOTE;
                    end else if (slot_last) begin
                        state <= STATE_HEADER;
                    end else begin
                        slot <= slot + SLOT_BITS'(1);
                    end
                end
                STATE_PROMOTE: begin
                    state <= STATE_COPY;
                end
                STATE_COPY: begin
                    state <= STATE_SHIFT;
                end
                STATE_SHIFT: begin
                    if (shift == 8'd0) begin
                        state <= STATE_HEADER;
                    end
                end
                STATE_HEADER: begin
                    beat <= 2'd0;
                    if (beat_taken) begin
                        state <= passed ? STATE_PAYLOAD : STATE_IDLE;
                    end
                end
                STATE_PAYLOAD: begin
                    if (beat_taken) begin
                        beat <= beat + 2'd1;
                        if (beat_last) begin
                            state <= STATE_IDLE;
                        end
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // cycle counts: from the first cycle of decoding to the offer of the header
    always_ff @(posedge clk) begin
        if (decode_start) begin
            decode_cycles <= 12'd0;
        end else if (decode_cycles != 12'hFFF) begin
            decode_cycles <= decode_cycles + 12'd1;
        end
        if (capture) begin
            result_cycles <= (decode_cycles == 12'hFFF) ? 12'hFFF : decode_cycles + 12'd1;
        end else if (result_cycles != 12'hFFF) begin
            result_cycles <= result_cycles + 12'd1;
        end
    end

    // header fields, kept as the candidate's buffer half is released
    clock_gate u_header_gate (
        .clk       (clk),
        .enable    (capture || (state == STATE_SCAN && found)),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
        if (state == STATE_SCAN && found) begin
            winner_index <= match_index;
            winner_rnti <= syndrome;
        end
        if (capture) begin
            passed <= capture_pass;
            held_tag <= tag;
            held_cce <= first_cce;
            held_length <= information_length;
        end
    end

    // payload of the winning path, moved down by 164 - K to start at a_0
    clock_gate u_payload_gate (
        .clk       (clk),
        .enable    (state == STATE_COPY || state == STATE_SHIFT),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        if (state == STATE_COPY) begin
            payload <= decided_bits;
            shift <= 8'd164 - information_length;
        end else if (shift >= 8'd16) begin
            payload <= {16'd0, payload[139:16]};
            shift <= shift - 8'd16;
        end else if (shift != 8'd0) begin
            payload <= {1'b0, payload[139:1]};
            shift <= shift - 8'd1;
        end
    end

    assign payload_size = held_length - 8'd24;
    assign beat_count = (payload_size > 8'd128) ? 2'd3 : (payload_size > 8'd64) ? 2'd2 : 2'd1;

    always_comb begin
        beat_valid = (state == STATE_HEADER) || (state == STATE_PAYLOAD);
        beat_last = 1'b0;
        beat_data = '0;
        if (state == STATE_HEADER) begin
            beat_last = !passed;
            beat_data[15:0] = held_tag;
            beat_data[23:16] = held_cce;
            beat_data[24] = passed;
            beat_data[51:44] = payload_size;
            beat_data[63:52] = (result_cycles == 12'hFFF) ? 12'hFFF : result_cycles + 12'd1;
            if (passed) begin
                beat_data[27:25] = winner_index;
                beat_data[43:28] = winner_rnti;
            end
        end else begin
            beat_last = (beat == beat_count - 2'd1);
            case (beat)
                2'd0: beat_data = payload[63:0];
                2'd1: beat_data = payload[127:64];
                default: beat_data = {52'd0, payload[139:128]};
            endcase
        end
    end

endmodule
