module candidate_extractor (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              start,
    output logic              done,
    output logic [9:0]        candidate_total,

    input  logic [8:0]        n_rb,
    input  logic [1:0]        symbols,
    input  logic              interleaved,
    input  logic [1:0]        bundle_code,
    input  logic [1:0]        rows_code,
    input  logic [8:0]        n_shift,
    input  logic [3:0]        coreset_id,
    input  logic [6:0]        slot,
    input  logic [15:0]       n_id,
    input  logic [15:0]       c_rnti,
    input  logic [7:0][15:0]  rnti,
    input  logic [3:0][25:0]  ss_config,
    input  logic [3:0][15:0]  ss_sizes,

    output logic [7:0]        bank_enable,
    output logic [7:0]        bank_write,
    output logic [7:0][7:0]   bank_address,
    output logic [7:0][63:0]  bank_write_data,
    input  logic [7:0][63:0]  bank_read_data,

    output logic              cand_valid,
    input  logic              cand_ready,
    output logic [63:0]       cand_data,
    output logic              cand_last
);

    // scratch rows above the CORESET
    localparam logic [7:0] ACCUMULATOR_ROW = 8'd232;
    localparam logic [7:0] FIRST_SLOT_ROW = 8'd240;
    localparam logic [7:0] SECOND_SLOT_ROW = 8'd248;

    typedef enum logic [2:0] {
        IDLE,
        PREPARE,
        LAUNCH,
        RECOVER,
        SLOT_WAIT,
        FINISH
    } state_t;

    state_t      state;
    logic        searching;
    logic        prepare_done;
    logic        producer_slot;

    logic [9:0]  words_per_symbol;
    logic [9:0]  wrap_point;
    logic [9:0]  columns;
    logic [8:0]  shift;
    logic [2:0]  rows;
    logic [2:0]  blocks_per_bundle;
    logic [30:0] scrambling_plain;
    logic [30:0] scrambling_user;

    logic        descriptor_valid;
    logic        descriptor_ready;
    logic [1:0]  descriptor_space;
    logic [2:0]  descriptor_level;
    logic [2:0]  descriptor_index;
    logic        descriptor_size_index;
    logic [7:0]  descriptor_first_cce;
    logic [8:0]  descriptor_payload_crc_length;
    logic        descriptor_scrambled;
    logic [9:0]  descriptor_low_column;
    logic [2:0]  descriptor_low_row;
    logic [9:0]  descriptor_high_column;
    logic [2:0]  descriptor_high_row;
    logic        sequencer_finished;

    logic [8:0]  tag;
    logic [7:0]  first_cce;
    logic [8:0]  payload_crc_length;
    logic        scrambled;
    logic [9:0]  low_column;
    logic [2:0]  low_row;
    logic [9:0]  high_column;
    logic [2:0]  high_row;
    logic        descriptor_gated_clk;

    logic [1:0]  length_code;
    logic        repetition;
    logic [8:0]  punctured_count;
    logic [9:0]  shortened_start;
    logic [8:0]  low_limit;

    logic        launch;
    logic        segment_valid;
    logic        segment_ready;
    logic [10:0] segment_word;
    logic [2:0]  segment_lane;
    logic [11:0] segment_elements;
    logic        walker_busy;

    logic        fetch_request;
    logic [2:0]  fetch_bank;
    logic [7:0]  fetch_row;
    logic        fetch_grant;
    logic        group_valid;
    logic [47:0] group_data;
    logic        reader_busy;

    logic        recovery_read_request;
    logic [2:0]  recovery_read_bank;
    logic [7:0]  recovery_read_row;
    logic        recovery_write_request;
    logic [2:0]  recovery_write_bank;
    logic [7:0]  recovery_write_row;
    logic [63:0] recovery_write_data;
    logic        recovery_busy;

    logic        search_busy;
    logic        query_valid;
    logic [5:0]  query_row;
    logic [7:0]  information;

    logic        finish_start;
    logic        finish_read_request;
    logic [2:0]  finish_read_bank;
    logic [7:0]  finish_read_row;
    logic        finish_write_request;
    logic [2:0]  finish_write_bank;
    logic [7:0]  finish_write_row;
    logic [63:0] finish_write_data;
    logic        finish_busy;

    logic        finish_grant;
    logic [2:0]  recovery_data_bank;
    logic [2:0]  finish_data_bank;
    logic [7:0]  update_select;
    logic [63:0] update_data;
    logic [7:0]  write_row;
    logic [63:0] write_data;

    logic        stream_load;
    logic [1:0]  slot_full;
    logic        stream_request;
    logic [2:0]  stream_bank;
    logic [7:0]  stream_row;
    logic        stream_grant;
    logic        candidate_sent;
    logic        stream_busy;

    candidate_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .start              (start),
        .n_rb               (n_rb),
        .symbols            (symbols),
        .interleaved        (interleaved),
        .bundle_code        (bundle_code),
        .rows_code          (rows_code),
        .n_shift            (n_shift),
        .coreset_id         (coreset_id),
        .slot               (slot),
        .n_id               (n_id),
        .c_rnti             (c_rnti),
        .ss_config          (ss_config),
        .ss_sizes           (ss_sizes),
        .words_per_symbol   (words_per_symbol),
        .columns            (columns),
        .shift              (shift),
        .wrap_point         (wrap_point),
        .rows               (rows),
        .blocks_per_bundle  (blocks_per_bundle),
        .scrambling_plain   (scrambling_plain),
        .scrambling_user    (scrambling_user),
        .descriptor_valid   (descriptor_valid),
        .descriptor_ready   (descriptor_ready),
        .space              (descriptor_space),
        .level              (descriptor_level),
        .index              (descriptor_index),
        .size_index         (descriptor_size_index),
        .first_cce          (descriptor_first_cce),
        .payload_crc_length (descriptor_payload_crc_length),
        .scrambled          (descriptor_scrambled),
        .low_column         (descriptor_low_column),
        .low_row            (descriptor_low_row),
        .high_column        (descriptor_high_column),
        .high_row           (descriptor_high_row),
        .finished           (sequencer_finished)
    );

    // candidate producer
    assign descriptor_ready = state == IDLE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            producer_slot <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (descriptor_valid) begin
                        state <= PREPARE;
                    end
                end
                PREPARE: begin
                    if (prepare_done) begin
                        state <= LAUNCH;
                    end
                end
                LAUNCH: begin
                    state <= RECOVER;
                end
                RECOVER: begin
                    if (!walker_busy && !reader_busy && !recovery_busy && !search_busy) begin
                        state <= SLOT_WAIT;
                    end
                end
                SLOT_WAIT: begin
                    if (!slot_full[producer_slot]) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    if (!finish_start && !finish_busy) begin
                        state <= IDLE;
                        producer_slot <= !producer_slot;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // parameter pipeline, two cycles
    always_ff @(posedge clk) begin
        prepare_done <= state == PREPARE && !prepare_done;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finish_start <= 1'b0;
        end else begin
            finish_start <= state == SLOT_WAIT && !slot_full[producer_slot];
        end
    end

    clock_gate u_descriptor_gate (
        .clk       (clk),
        .enable    (descriptor_valid && descriptor_ready),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (descriptor_gated_clk)
    );

    always_ff @(posedge descriptor_gated_clk) begin
        tag <= {descriptor_size_index, descriptor_space, descriptor_level, descriptor_index};
        first_cce <= descriptor_first_cce;
        payload_crc_length <= descriptor_payload_crc_length;
        scrambled <= descriptor_scrambled;
        low_column <= descriptor_low_column;
        low_row <= descriptor_low_row;
        high_column <= descriptor_high_column;
        high_row <= descriptor_high_row;
    end

    mother_code_parameters u_parameters (
        .clk                (clk),
        .payload_crc_length (payload_crc_length),
        .level              (tag[5:3]),
        .length_code        (length_code),
        .repetition         (repetition),
        .punctured_count    (punctured_count),
        .shortened_start    (shortened_start),
        .low_limit          (low_limit)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            launch <= 1'b0;
        end else begin
            launch <= state == PREPARE && prepare_done;
        end
    end

    bundle_walker u_walker (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .start             (launch),
        .symbols           (symbols),
        .words_per_symbol  (words_per_symbol),
        .columns           (columns),
        .shift             (shift),
        .wrap_point        (wrap_point),
        .rows              (rows),
        .blocks_per_bundle (blocks_per_bundle),
        .low_column        (low_column),
        .low_row           (low_row),
        .high_column       (high_column),
        .high_row          (high_row),
        .segment_valid     (segment_valid),
        .segment_ready     (segment_ready),
        .segment_word      (segment_word),
        .segment_lane      (segment_lane),
        .segment_elements  (segment_elements),
        .busy              (walker_busy)
    );

    coreset_reader u_reader (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (launch),
        .lead_elements    (punctured_count[2:1]),
        .segment_valid    (segment_valid),
        .segment_ready    (segment_ready),
        .segment_word     (segment_word),
        .segment_lane     (segment_lane),
        .segment_elements (segment_elements),
        .walker_busy      (walker_busy),
        .read_request     (fetch_request),
        .read_bank        (fetch_bank),
        .read_row         (fetch_row),
        .read_grant       (fetch_grant),
        .bank_read_data   (bank_read_data),
        .group_valid      (group_valid),
        .group_data       (group_data),
        .busy             (reader_busy)
    );

    rate_recovery #(
        .AREA_ROW (ACCUMULATOR_ROW)
    ) u_recovery (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .start            (launch),
        .length_code      (length_code),
        .repetition       (repetition),
        .punctured_count  (punctured_count),
        .scrambling_state (scrambled ? scrambling_user : scrambling_plain),
        .group_valid      (group_valid),
        .group_data       (group_data),
        .read_request     (recovery_read_request),
        .read_bank        (recovery_read_bank),
        .read_row         (recovery_read_row),
        .data_bank        (recovery_data_bank),
        .read_data        (update_data),
        .write_request    (recovery_write_request),
        .write_bank       (recovery_write_bank),
        .write_row        (recovery_write_row),
        .write_data       (recovery_write_data),
        .busy             (recovery_busy)
    );

    information_set u_information (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .search_start       (launch),
        .length_code        (length_code),
        .payload_crc_length (payload_crc_length),
        .punctured_count    (punctured_count),
        .shortened_start    (shortened_start),
        .low_limit          (low_limit),
        .search_busy        (search_busy),
        .query_valid        (query_valid),
        .query_row          (query_row),
        .information        (information)
    );

    subblock_deinterleaver #(
        .AREA_ROW (ACCUMULATOR_ROW)
    ) u_deinterleaver (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (finish_start),
        .slot_row        (producer_slot ? SECOND_SLOT_ROW : FIRST_SLOT_ROW),
        .length_code     (length_code),
        .punctured_count (punctured_count),
        .shortened_start (shortened_start),
        .read_request    (finish_read_request),
        .read_bank       (finish_read_bank),
        .read_row        (finish_read_row),
        .read_grant      (finish_grant),
        .data_bank       (finish_data_bank),
        .read_data       (update_data),
        .query_valid     (query_valid),
        .query_row       (query_row),
        .information     (information),
        .write_request   (finish_write_request),
        .write_bank      (finish_write_bank),
        .write_row       (finish_write_row),
        .write_data      (finish_write_data),
        .busy            (finish_busy)
    );

    // The recovery and the deinterleaver never run together. The bank of their data is known a
    // cycle early, so the select comes from a register.
    always_ff @(posedge clk) begin
        update_select <= 8'd1 << (state == FINISH ? finish_data_bank : recovery_data_bank);
    end

    always_comb begin
        update_data = '0;
        for (int b = 0; b < 8; b++) begin
            update_data = update_data | (update_select[b] ? bank_read_data[b] : 64'd0);
        end
    end
    assign write_row = finish_write_request ? finish_write_row : recovery_write_row;
    assign write_data = finish_write_request ? finish_write_data : recovery_write_data;

    assign stream_load = state == FINISH && !finish_start && !finish_busy;

    candidate_streamer #(
        .FIRST_SLOT_ROW  (FIRST_SLOT_ROW),
        .SECOND_SLOT_ROW (SECOND_SLOT_ROW)
    ) u_streamer (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .scan_en                 (scan_en),
        .load                    (stream_load),
        .load_slot               (producer_slot),
        .load_tag                (tag),
        .load_first_cce          (first_cce),
        .load_length_code        (length_code),
        .load_payload_crc_length (payload_crc_length),
        .slot_full               (slot_full),
        .ss_config               (ss_config),
        .rnti                    (rnti),
        .read_request            (stream_request),
        .read_bank               (stream_bank),
        .read_row                (stream_row),
        .read_grant              (stream_grant),
        .bank_read_data          (bank_read_data),
        .cand_valid              (cand_valid),
        .cand_ready              (cand_ready),
        .cand_data               (cand_data),
        .cand_last               (cand_last),
        .candidate_sent          (candidate_sent),
        .busy                    (stream_busy)
    );

    bank_arbiter u_arbiter (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .recovery_write_request (recovery_write_request),
        .recovery_write_bank    (recovery_write_bank),
        .finish_write_request   (finish_write_request),
        .finish_write_bank      (finish_write_bank),
        .write_row              (write_row),
        .write_data             (write_data),
        .recovery_request       (recovery_read_request),
        .recovery_bank          (recovery_read_bank),
        .recovery_row           (recovery_read_row),
        .finish_request         (finish_read_request),
        .finish_bank            (finish_read_bank),
        .finish_row             (finish_read_row),
        .finish_grant           (finish_grant),
        .fetch_request          (fetch_request),
        .fetch_bank             (fetch_bank),
        .fetch_row              (fetch_row),
        .fetch_grant            (fetch_grant),
        .stream_request         (stream_request),
        .stream_bank            (stream_bank),
        .stream_row             (stream_row),
        .stream_grant           (stream_grant),
        .bank_enable            (bank_enable),
        .bank_write             (bank_write),
        .bank_address           (bank_address),
        .bank_write_data        (bank_write_data)
    );

    // end of search
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            searching <= 1'b0;
            done <= 1'b0;
            candidate_total <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                searching <= 1'b1;
                candidate_total <= '0;
            end else begin
                if (candidate_sent) begin
                    candidate_total <= candidate_total + 10'd1;
                end
                if (searching && sequencer_finished && state == IDLE && !stream_busy) begin
                    searching <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
