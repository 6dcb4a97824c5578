module candidate_streamer #(
    parameter logic [7:0] FIRST_SLOT_ROW = 8'd240,
    parameter logic [7:0] SECOND_SLOT_ROW = 8'd248,
    parameter int DEPTH = 2
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              load,
    input  logic              load_slot,
    input  logic [8:0]        load_tag,
    input  logic [7:0]        load_first_cce,
    input  logic [1:0]        load_length_code,
    input  logic [8:0]        load_payload_crc_length,
    output logic [1:0]        slot_full,

    input  logic [3:0][25:0]  ss_config,
    input  logic [7:0][15:0]  rnti,

    output logic              read_request,
    output logic [2:0]        read_bank,
    output logic [7:0]        read_row,
    input  logic              read_grant,
    input  logic [7:0][63:0]  bank_read_data,

    output logic              cand_valid,
    input  logic              cand_ready,
    output logic [63:0]       cand_data,
    output logic              cand_last,
    output logic              candidate_sent,
    output logic              busy
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    typedef enum logic [1:0] {
        IDLE,
        HEADER,
        NAMES,
        BEATS
    } state_t;

    state_t                   state;
    logic                     current;
    logic [1:0][8:0]          slot_tag;
    logic [1:0][7:0]          slot_first_cce;
    logic [1:0][1:0]          slot_length_code;
    logic [1:0][8:0]          slot_payload_crc_length;
    logic [1:0]               slot_gated_clk;

    logic [8:0]               tag;
    logic [1:0]               length_code;
    logic [7:0]               mask;
    logic [3:0]               names_count;
    logic [63:0]              header;

    logic [7:0]               remaining;
    logic [7:0]               lowest;
    logic [15:0]              selected;
    logic [2:0]               step;
    logic                     naming;

    logic [5:0]               row;
    logic [5:0]               last_row;
    logic [3:1]               flight_valid;
    logic [3:1]               flight_last;
    logic [3:1][2:0]          flight_bank;
    logic [2:0]               in_flight;

    logic [DEPTH-1:0][64:0]   entry;
    logic [DEPTH-1:0]         entry_gated_clk;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   entries;
    logic                     room;
    logic                     push;
    logic                     load_entry;
    logic [64:0]              push_data;
    logic                     pop;
    logic                     output_gated_clk;

    // slot descriptors
    for (genvar s = 0; s < 2; s++) begin : g_slot
        clock_gate u_gate (
            .clk       (clk),
            .enable    (load && load_slot == 1'(s)),
            .in_reset  (~rst_n),
            .scan_en   (scan_en),
            .gated_clk (slot_gated_clk[s])
        );

        logic [27:0] descriptor;

        always_ff @(posedge slot_gated_clk[s]) begin
            descriptor <= {load_tag, load_first_cce, load_length_code, load_payload_crc_length};
        end

        assign {slot_tag[s], slot_first_cce[s], slot_length_code[s], slot_payload_crc_length[s]} = descriptor;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_full <= '0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (load && load_slot == 1'(s)) begin
                    slot_full[s] <= 1'b1;
                end else if (read_grant && row == last_row && current == 1'(s)) begin
                    slot_full[s] <= 1'b0;
                end
            end
        end
    end

    // header beat 0
    assign tag = slot_tag[current];
    assign length_code = slot_length_code[current];
    assign mask = ss_config[tag[7:6]][25:18];

    always_comb begin
        names_count = '0;
        for (int k = 0; k < 8; k++) begin
            names_count = names_count + 4'(mask[k]);
        end
    end

    always_comb begin
        header = '0;
        header[15:0] = {7'b0, tag};
        header[23:16] = slot_first_cce[current];
        header[33:24] = 10'd128 << length_code;
        header[41:34] = slot_payload_crc_length[current][7:0];
        header[52:42] = 11'd108 << tag[5:3];
        header[56:53] = names_count;
    end

    // header beats 1 and 2, the monitored RNTIs in increasing index
    assign lowest = remaining & (~remaining + 8'd1);

    always_comb begin
        selected = '0;
        for (int k = 0; k < 8; k++) begin
            selected = selected | (lowest[k] ? rnti[k] : 16'd0);
        end
    end

    assign naming = state == NAMES && room;

    // stream control
    assign last_row = (6'd16 << length_code) - 6'd1;
    assign in_flight = 3'(flight_valid[1]) + 3'(flight_valid[2]) + 3'(flight_valid[3]);
    assign room = int'(entries) + int'(in_flight) < DEPTH;
    assign read_request = state == BEATS && room;
    assign read_bank = row[2:0];
    assign read_row = (current ? SECOND_SLOT_ROW : FIRST_SLOT_ROW) + {5'b0, row[5:3]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            current <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (slot_full[current] && flight_valid == 0) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (room) begin
                        state <= NAMES;
                    end
                end
                NAMES: begin
                    if (naming && step == 3'd7) begin
                        state <= BEATS;
                    end
                end
                BEATS: begin
                    if (read_grant && row == last_row) begin
                        state <= IDLE;
                        current <= !current;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == HEADER) begin
            remaining <= mask;
            step <= '0;
            row <= '0;
        end else if (naming) begin
            remaining <= remaining & ~lowest;
            step <= step + 3'd1;
        end else if (read_grant) begin
            row <= row + 6'd1;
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
        flight_last <= {flight_last[2:1], row == last_row};
        flight_bank <= {flight_bank[2:1], row[2:0]};
    end

    // Beat queue and output register. The RNTIs are shifted into the entry that will hold them.
    always_comb begin
        push = 1'b0;
        load_entry = 1'b0;
        push_data = {1'b0, header};
        if (flight_valid[3]) begin
            push = 1'b1;
            load_entry = 1'b1;
            push_data = {flight_last[3], bank_read_data[flight_bank[3]]};
        end else if (state == HEADER && room) begin
            push = 1'b1;
            load_entry = 1'b1;
        end else if (naming) begin
            push = step[1:0] == 2'd3;
            load_entry = 1'b1;
            push_data = {1'b0, selected, entry[write_pointer][63:16]};
        end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        clock_gate u_gate (
            .clk       (clk),
            .enable    (load_entry && write_pointer == POINTER_WIDTH'(e)),
            .in_reset  (~rst_n),
            .scan_en   (scan_en),
            .gated_clk (entry_gated_clk[e])
        );

        logic [64:0] beat;

        always_ff @(posedge entry_gated_clk[e]) begin
            beat <= push_data;
        end

        assign entry[e] = beat;
    end

    assign pop = entries != 0 && (!cand_valid || cand_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            entries <= '0;
            cand_valid <= 1'b0;
            cand_last <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            entries <= entries + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
            if (pop) begin
                cand_valid <= 1'b1;
                cand_last <= entry[read_pointer][64];
            end else if (cand_ready) begin
                cand_valid <= 1'b0;
            end
        end
    end

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (pop),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (output_gated_clk)
    );

    always_ff @(posedge output_gated_clk) begin
        cand_data <= entry[read_pointer][63:0];
    end

    assign candidate_sent = cand_valid && cand_ready && cand_last;
    assign busy = slot_full != 0 || state != IDLE || flight_valid != 0 || entries != 0 || cand_valid;

endmodule
