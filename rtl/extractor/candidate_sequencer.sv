module candidate_sequencer (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              start,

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
    input  logic [3:0][25:0]  ss_config,
    input  logic [3:0][15:0]  ss_sizes,

    output logic [9:0]        words_per_symbol,
    output logic [9:0]        columns,
    output logic [8:0]        shift,
    output logic [9:0]        wrap_point,
    output logic [2:0]        rows,
    output logic [2:0]        blocks_per_bundle,
    output logic [30:0]       scrambling_plain,
    output logic [30:0]       scrambling_user,

    output logic              descriptor_valid,
    input  logic              descriptor_ready,
    output logic [1:0]        space,
    output logic [2:0]        level,
    output logic [2:0]        index,
    output logic              size_index,
    output logic [7:0]        first_cce,
    output logic [8:0]        payload_crc_length,
    output logic              scrambled,
    output logic [9:0]        low_column,
    output logic [2:0]        low_row,
    output logic [9:0]        high_column,
    output logic [2:0]        high_row,
    output logic              finished
);

    typedef enum logic [4:0] {
        IDLE,
        CCE_DIVIDE,
        WORD_DIVIDE,
        BUNDLE_DIVIDE,
        COLUMN_DIVIDE,
        SHIFT_DIVIDE,
        PRIME,
        SPACE_SELECT,
        LEVEL_SELECT,
        HASH_WAIT,
        OFFSET_DIVIDE,
        QUOTIENT_DIVIDE,
        WRAP,
        FIRST,
        BUNDLE_RANGE,
        LOW_DIVIDE,
        HIGH_DIVIDE,
        EMIT,
        NEXT_CANDIDATE,
        NEXT_LEVEL,
        NEXT_SPACE,
        DONE
    } state_t;

    state_t      state;
    logic        dividing;
    logic        loading;
    logic        issued;
    logic        divided;
    logic [3:0]  space_live;
    logic [3:0]  space_user;

    logic [2:0]  bundle_size_value;
    logic [2:0]  bundle_size;
    logic [2:0]  rows_value;
    logic [1:0]  bundles_per_cce_value;
    logic [2:0]  blocks_value;
    logic [10:0] register_count;
    logic [5:0]  bundle_area;
    logic [1:0]  bundles_per_cce;
    logic [13:0] channel_llrs;
    logic        geometry_gated_clk;

    logic [7:0]  cce_count;
    logic [9:0]  bundle_count;
    logic [7:0]  level_cces;
    logic [2:0]  level_code;
    logic [3:0]  level_candidates;
    logic [10:0] numerator;
    logic [7:0]  offset;
    logic [8:0]  offset_sum;
    logic [9:0]  low_bundle;
    logic [7:0]  size_first;
    logic [7:0]  size_second;

    logic [16:0] dividend_next;
    logic [9:0]  divisor_next;
    logic [16:0] dividend;
    logic [9:0]  divisor;
    logic        divide_busy;
    logic [9:0]  quotient;
    logic [8:0]  remainder;

    logic        hash_start;
    logic        hash_busy;
    logic [16:0] hash_value;
    logic        prime_advance;
    logic [7:0]  prime_steps;
    logic [7:0]  unused_plain_bits;
    logic [7:0]  unused_user_bits;

    // search-space qualification
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            space_live[s] = ss_config[s][0] && ss_config[s][25:18] != 0 && ss_sizes[s] != 0
                && ss_config[s][17:3] != 0;
            space_user[s] = space_live[s] && ss_config[s][1];
        end
    end

    // CORESET geometry, held from the start of the search
    always_comb begin
        if (!interleaved) begin
            bundle_size_value = 3'd6;
            rows_value = 3'd1;
        end else begin
            case (bundle_code)
                2'd0:    bundle_size_value = 3'd2;
                2'd1:    bundle_size_value = 3'd3;
                default: bundle_size_value = 3'd6;
            endcase
            case (rows_code)
                2'd0:    rows_value = 3'd2;
                2'd1:    rows_value = 3'd3;
                default: rows_value = 3'd6;
            endcase
        end
        case (bundle_size_value)
            3'd2:    bundles_per_cce_value = 2'd3;
            3'd3:    bundles_per_cce_value = 2'd2;
            default: bundles_per_cce_value = 2'd1;
        endcase
        // resource blocks of a bundle in each symbol, B / S rounded down
        case ({bundle_size_value, symbols})
            {3'd2, 2'd1}: blocks_value = 3'd2;
            {3'd2, 2'd2}: blocks_value = 3'd1;
            {3'd3, 2'd1}: blocks_value = 3'd3;
            {3'd3, 2'd2}: blocks_value = 3'd1;
            {3'd3, 2'd3}: blocks_value = 3'd1;
            {3'd6, 2'd1}: blocks_value = 3'd6;
            {3'd6, 2'd2}: blocks_value = 3'd3;
            {3'd6, 2'd3}: blocks_value = 3'd2;
            default:      blocks_value = 3'd0;
        endcase
    end

    clock_gate u_geometry_gate (
        .clk       (clk),
        .enable    (start),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (geometry_gated_clk)
    );

    always_ff @(posedge geometry_gated_clk) begin
        bundle_size <= bundle_size_value;
        rows <= rows_value;
        bundles_per_cce <= bundles_per_cce_value;
        blocks_per_bundle <= blocks_value;
        register_count <= {2'b0, n_rb} * {9'b0, symbols};
        bundle_area <= {3'b0, bundle_size_value} * {3'b0, rows_value};
        channel_llrs <= {1'b0, n_rb, 4'b0} + {4'b0, n_rb, 1'b0} + 14'd9;
    end

    // fields of the current search space and level
    always_comb begin
        case (level)
            3'd0:    level_code = ss_config[space][5:3];
            3'd1:    level_code = ss_config[space][8:6];
            3'd2:    level_code = ss_config[space][11:9];
            3'd3:    level_code = ss_config[space][14:12];
            default: level_code = ss_config[space][17:15];
        endcase
        level_candidates = level_code == 3'd7 ? 4'd8 : {1'b0, level_code};
        size_first = ss_sizes[space][7:0];
        size_second = ss_sizes[space][15:8];
    end

    // divider operands, registered a cycle before the divider starts
    always_comb begin
        dividend_next = '0;
        divisor_next = 10'd1;
        case (state)
            CCE_DIVIDE: begin
                dividend_next = {6'b0, register_count};
                divisor_next = 10'd6;
            end
            WORD_DIVIDE: begin
                dividend_next = {3'b0, channel_llrs};
                divisor_next = 10'd10;
            end
            BUNDLE_DIVIDE: begin
                dividend_next = {6'b0, register_count};
                divisor_next = {7'b0, bundle_size};
            end
            COLUMN_DIVIDE: begin
                dividend_next = {6'b0, register_count};
                divisor_next = {4'b0, bundle_area};
            end
            SHIFT_DIVIDE: begin
                dividend_next = interleaved ? {8'b0, n_shift} : '0;
                divisor_next = bundle_count;
            end
            OFFSET_DIVIDE: begin
                dividend_next = space_user[space] ? hash_value : '0;
                divisor_next = {2'b0, level_cces};
            end
            QUOTIENT_DIVIDE: begin
                dividend_next = {6'b0, numerator >> level};
                divisor_next = {6'b0, level_candidates};
            end
            LOW_DIVIDE: begin
                dividend_next = {7'b0, low_bundle};
                divisor_next = {7'b0, rows};
            end
            HIGH_DIVIDE: begin
                dividend_next = {7'b0, low_bundle + ({8'b0, bundles_per_cce} << level) - 10'd1};
                divisor_next = {7'b0, rows};
            end
            default: begin
            end
        endcase
        case (state)
            CCE_DIVIDE,
            WORD_DIVIDE,
            BUNDLE_DIVIDE,
            COLUMN_DIVIDE,
            SHIFT_DIVIDE,
            OFFSET_DIVIDE,
            QUOTIENT_DIVIDE,
            LOW_DIVIDE,
            HIGH_DIVIDE: dividing = 1'b1;
            default:     dividing = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        dividend <= dividend_next;
        divisor <= divisor_next;
    end

    assign divided = issued && !loading && !divide_busy;

    sequential_divider u_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (loading),
        .dividend  (dividend),
        .divisor   (divisor),
        .busy      (divide_busy),
        .quotient  (quotient),
        .remainder (remainder)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hash_start <= 1'b0;
        end else begin
            hash_start <= start && space_user != 0;
        end
    end

    search_space_hash u_hash (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .start      (hash_start),
        .coreset_id (coreset_id),
        .slot       (slot),
        .c_rnti     (c_rnti),
        .busy       (hash_busy),
        .value      (hash_value)
    );

    // scrambling states at c(0), 200 advances of 8 steps
    assign prime_advance = prime_steps != 0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prime_steps <= '0;
        end else if (start) begin
            prime_steps <= 8'd200;
        end else if (prime_advance) begin
            prime_steps <= prime_steps - 8'd1;
        end
    end

    gold_sequence u_plain (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (start),
        .load_state ({15'b0, n_id}),
        .advance    (prime_advance),
        .bits       (unused_plain_bits),
        .state      (scrambling_plain)
    );

    gold_sequence u_user (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (start),
        .load_state ({c_rnti[14:0], n_id}),
        .advance    (prime_advance),
        .bits       (unused_user_bits),
        .state      (scrambling_user)
    );

    // Walk of search spaces, levels, candidates and sizes. A division loads its operands, starts
    // the divider, then waits for it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            loading <= 1'b0;
            issued <= 1'b0;
            descriptor_valid <= 1'b0;
            finished <= 1'b0;
        end else begin
            loading <= dividing && !issued && !loading;
            if (loading) begin
                issued <= 1'b1;
            end else if (divided) begin
                issued <= 1'b0;
            end
            case (state)
                IDLE: begin
                    if (start) begin
                        finished <= 1'b0;
                        state <= space_live == 0 ? DONE : CCE_DIVIDE;
                    end
                end
                CCE_DIVIDE: begin
                    if (divided) begin
                        state <= quotient[7:0] == 0 ? DONE : WORD_DIVIDE;
                    end
                end
                WORD_DIVIDE: begin
                    if (divided) begin
                        state <= BUNDLE_DIVIDE;
                    end
                end
                BUNDLE_DIVIDE: begin
                    if (divided) begin
                        state <= COLUMN_DIVIDE;
                    end
                end
                COLUMN_DIVIDE: begin
                    if (divided) begin
                        state <= SHIFT_DIVIDE;
                    end
                end
                SHIFT_DIVIDE: begin
                    if (divided) begin
                        state <= PRIME;
                    end
                end
                PRIME: begin
                    if (!prime_advance) begin
                        state <= SPACE_SELECT;
                    end
                end
                SPACE_SELECT: begin
                    state <= space_live[space] ? LEVEL_SELECT : NEXT_SPACE;
                end
                LEVEL_SELECT: begin
                    if (level_candidates == 0 || level_cces == 0) begin
                        state <= NEXT_LEVEL;
                    end else begin
                        state <= space_user[space] ? HASH_WAIT : OFFSET_DIVIDE;
                    end
                end
                OFFSET_DIVIDE: begin
                    if (divided) begin
                        state <= QUOTIENT_DIVIDE;
                    end
                end
                HASH_WAIT: begin
                    if (!hash_start && !hash_busy) begin
                        state <= OFFSET_DIVIDE;
                    end
                end
                QUOTIENT_DIVIDE: begin
                    if (divided) begin
                        state <= WRAP;
                    end
                end
                WRAP: begin
                    state <= FIRST;
                end
                FIRST: begin
                    state <= LOW_DIVIDE;
                end
                LOW_DIVIDE: begin
                    if (divided) begin
                        state <= HIGH_DIVIDE;
                    end
                end
                HIGH_DIVIDE: begin
                    if (divided) begin
                        state <= EMIT;
                        descriptor_valid <= 1'b1;
                    end
                end
                EMIT: begin
                    if (descriptor_ready) begin
                        if (!size_index && size_second != 0) begin
                            descriptor_valid <= 1'b1;
                        end else begin
                            descriptor_valid <= 1'b0;
                            state <= NEXT_CANDIDATE;
                        end
                    end
                end
                NEXT_CANDIDATE: begin
                    state <= {1'b0, index} == level_candidates - 4'd1 ? NEXT_LEVEL : QUOTIENT_DIVIDE;
                end
                NEXT_LEVEL: begin
                    state <= level == 3'd4 ? NEXT_SPACE : LEVEL_SELECT;
                end
                NEXT_SPACE: begin
                    state <= space == 2'd3 ? DONE : SPACE_SELECT;
                end
                DONE: begin
                    finished <= 1'b1;
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // results of the walk
    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                space <= '0;
            end
            CCE_DIVIDE: begin
                cce_count <= quotient[7:0];
            end
            WORD_DIVIDE: begin
                words_per_symbol <= quotient;
            end
            BUNDLE_DIVIDE: begin
                bundle_count <= quotient;
            end
            COLUMN_DIVIDE: begin
                columns <= quotient;
            end
            SHIFT_DIVIDE: begin
                shift <= remainder;
                wrap_point <= bundle_count - {1'b0, remainder};
            end
            SPACE_SELECT: begin
                level <= '0;
                level_cces <= cce_count;
            end
            LEVEL_SELECT: begin
                index <= '0;
                numerator <= '0;
            end
            NEXT_LEVEL: begin
                level <= level + 3'd1;
                level_cces <= cce_count >> (level + 3'd1);
            end
            OFFSET_DIVIDE: begin
                offset <= remainder[7:0];
            end
            QUOTIENT_DIVIDE: begin
                offset_sum <= {1'b0, offset} + quotient[8:0];
            end
            WRAP: begin
                if (offset_sum >= {1'b0, level_cces}) begin
                    first_cce <= (offset_sum[7:0] - level_cces) << level;
                end else begin
                    first_cce <= offset_sum[7:0] << level;
                end
            end
            FIRST: begin
                low_bundle <= {2'b0, first_cce} * {8'b0, bundles_per_cce};
            end
            LOW_DIVIDE: begin
                low_column <= quotient;
                low_row <= remainder[2:0];
            end
            HIGH_DIVIDE: begin
                high_column <= quotient;
                high_row <= remainder[2:0];
                size_index <= size_first == 0;
                payload_crc_length <= {1'b0, size_first == 0 ? size_second : size_first} + 9'd24;
                scrambled <= ss_config[space][2];
            end
            EMIT: begin
                if (descriptor_ready) begin
                    size_index <= 1'b1;
                    payload_crc_length <= {1'b0, size_second} + 9'd24;
                end
            end
            NEXT_CANDIDATE: begin
                index <= index + 3'd1;
                numerator <= numerator + {3'b0, cce_count};
            end
            NEXT_SPACE: begin
                space <= space + 2'd1;
            end
            default: begin
            end
        endcase
    end

endmodule
