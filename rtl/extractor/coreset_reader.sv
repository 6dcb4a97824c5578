module coreset_reader (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              start,
    input  logic [1:0]        lead_elements,

    input  logic              segment_valid,
    output logic              segment_ready,
    input  logic [10:0]       segment_word,
    input  logic [2:0]        segment_lane,
    input  logic [11:0]       segment_elements,
    input  logic              walker_busy,

    output logic              read_request,
    output logic [2:0]        read_bank,
    output logic [7:0]        read_row,
    input  logic              read_grant,
    input  logic [7:0][63:0]  bank_read_data,

    output logic              group_valid,
    output logic [47:0]       group_data,
    output logic              busy
);

    localparam int CAPACITY = 9;

    logic                      active;
    logic                      first_word;
    logic [10:0]               word;
    logic [2:0]                lane;
    logic [12:0]               span;
    logic [2:0]                word_last;
    logic                      final_word;
    logic [2:0]                word_count;

    logic [3:1]                flight_valid;
    logic [3:1][2:0]           flight_bank;
    logic [3:1][2:0]           flight_first;
    logic [3:1][2:0]           flight_count;
    logic [3:0]                arrival;
    logic [3:0]                after_first;
    logic [3:0]                after_second;
    logic [3:0]                landing;

    logic [59:0]               arriving;
    logic [CAPACITY*12-1:0]    aligned;
    logic [CAPACITY*12-1:0]    inserted;
    logic [CAPACITY-1:0][11:0] merged;
    logic [CAPACITY-1:0][11:0] elements;
    logic [CAPACITY-1:0][11:0] remaining;
    logic [3:0]                filled;
    logic [3:0]                filled_drained;
    logic [3:0]                filled_next;
    logic [3:0]                kept;
    logic                      draining;

    // Fill level, after the group leaves, that a word granted in the next cycle will find when
    // it arrives three cycles later. The fill drains four a cycle, as the recovery never waits.
    function automatic logic [3:0] drained(input logic [3:0] level);
        return level >= 4'd4 ? level - 4'd4 : level;
    endfunction

    assign arrival = flight_valid[3] ? {1'b0, flight_count[3]} : 4'd0;
    assign after_first = drained(filled_next) + (flight_valid[2] ? {1'b0, flight_count[2]} : 4'd0);
    assign after_second = drained(after_first) + (flight_valid[1] ? {1'b0, flight_count[1]} : 4'd0);

    always_ff @(posedge clk) begin
        if (start) begin
            landing <= {2'b0, lead_elements};
        end else begin
            landing <= drained(drained(after_second) + (read_grant ? {1'b0, word_count} : 4'd0));
        end
    end

    // word fetch, at most one read a cycle
    assign word_last = span > 13'd5 ? 3'd5 : span[2:0];
    assign word_count = word_last - (first_word ? lane : 3'd0);
    assign final_word = span <= 13'd5;
    assign read_request = active && landing + {1'b0, word_count} <= 4'(CAPACITY);
    assign read_bank = word[2:0];
    assign read_row = word[10:3];
    assign segment_ready = !active || (read_grant && final_word);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (segment_valid && segment_ready) begin
            active <= 1'b1;
        end else if (read_grant && final_word) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (segment_valid && segment_ready) begin
            word <= segment_word;
            lane <= segment_lane;
            span <= {1'b0, segment_elements} + {10'b0, segment_lane};
            first_word <= 1'b1;
        end else if (read_grant) begin
            word <= word + 11'd1;
            span <= span - 13'd5;
            first_word <= 1'b0;
        end
    end

    // bank latency: granted, issued, read, data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flight_valid <= '0;
        end else begin
            flight_valid <= {flight_valid[2:1], read_grant};
        end
    end

    always_ff @(posedge clk) begin
        flight_bank <= {flight_bank[2:1], word[2:0]};
        flight_first <= {flight_first[2:1], first_word ? lane : 3'd0};
        flight_count <= {flight_count[2:1], word_count};
    end

    // packing into groups of four resource elements
    assign arriving = bank_read_data[flight_bank[3]][59:0];
    // Registered, which is safe because nothing can arrive once the stream has ended.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            draining <= 1'b0;
        end else begin
            draining <= !start && !walker_busy && !active && !segment_valid && flight_valid == 0;
        end
    end

    assign group_valid = filled >= 4'd4 || (draining && filled != 0);
    assign kept = draining && filled < 4'd4 ? 4'd0 : filled_drained;
    assign filled_next = kept + arrival;
    assign remaining = group_valid ? elements >> 48 : elements;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            group_data[12 * i +: 12] = elements[i];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filled <= '0;
            filled_drained <= '0;
        end else if (start) begin
            filled <= {2'b0, lead_elements};
            filled_drained <= {2'b0, lead_elements};
        end else begin
            filled <= filled_next;
            filled_drained <= drained(filled_next);
        end
    end

    // arriving elements aligned, cut to their count, placed behind those kept
    always_comb begin
        aligned = {48'b0, arriving} >> (12 * flight_first[3]);
        for (int i = 0; i < 5; i++) begin
            if (3'(i) >= flight_count[3]) begin
                aligned[12 * i +: 12] = '0;
            end
        end
        inserted = aligned << (12 * kept);
        for (int q = 0; q < CAPACITY; q++) begin
            merged[q] = (4'(q) < kept ? remaining[q] : 12'd0)
                | (flight_valid[3] ? inserted[12 * q +: 12] : 12'd0);
        end
    end

    // Lanes at or above the fill level are always 0, but after a reset the lead lanes of the
    // first group are not. They fall on punctured positions, whose value is forced later.
    always_ff @(posedge clk) begin
        elements <= merged;
    end

    assign busy = active || segment_valid || flight_valid != 0 || filled != 0;

endmodule
