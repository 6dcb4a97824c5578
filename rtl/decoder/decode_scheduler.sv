module decode_scheduler (
    input  logic         clk,
    input  logic         in_reset,
    input  logic         scan_en,

    input  logic         start,
    input  logic [3:0]   code_exponent,
    input  logic [7:0]   information_length,
    input  logic         stop,
    output logic         decoding,

    input  logic         flags_valid,
    input  logic [7:0]   flags,

    output logic         channel_read_enable,
    output logic [5:0]   channel_read_word,
    output logic [1:0]   channel_read_tag,

    output logic         path_read_enable,
    output logic [5:0]   path_read_address,
    output logic         path_capture,
    output logic [5:0]   read_stage,
    output logic [6:0]   macro_source,
    output logic         macro_g,

    output logic [3:0]   execute_op,
    output logic         execute_g,
    output logic [4:0]   execute_word,
    output logic [7:0]   execute_terms,
    output logic [6:0]   execute_partial_write,
    output logic         execute_buffer_write,
    output logic         execute_memory_write,
    output logic [5:0]   execute_write_stage,
    output logic         execute_leaf_frozen,

    output logic         write_enable,
    output logic [5:0]   write_address,
    output logic [63:0]  write_mask,

    output logic         compare,
    output logic         select,
    output logic         final_select,
    output logic         frozen_update,
    output logic         finished,

    input  logic         fanout_information,
    output logic [139:0] decided_onehot,
    output logic [23:0]  crc_xor,
    output logic [7:0]   crc_check,
    output logic [23:0]  crc_init
);

    localparam logic [3:0] OP_NOP = 4'd0;
    localparam logic [3:0] OP_ROOT = 4'd1;
    localparam logic [3:0] OP_MEMORY = 4'd2;
    localparam logic [3:0] OP_FORWARD = 4'd3;
    localparam logic [3:0] OP_STAGE3 = 4'd4;
    localparam logic [3:0] OP_STAGE2 = 4'd5;
    localparam logic [3:0] OP_STAGE1 = 4'd6;
    localparam logic [3:0] OP_COMPARE = 4'd7;
    localparam logic [3:0] OP_SELECT = 4'd8;
    localparam logic [3:0] OP_FINAL_COMPARE = 4'd9;
    localparam logic [3:0] OP_FINAL_SELECT = 4'd10;
    localparam logic [3:0] OP_DONE = 4'd11;

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_START = 3'd1;
    localparam logic [2:0] PHASE_LEAD = 3'd2;
    localparam logic [2:0] PHASE_CHAIN = 3'd3;
    localparam logic [2:0] PHASE_TAIL = 3'd4;
    localparam logic [2:0] PHASE_BLOCK = 3'd5;
    localparam logic [2:0] PHASE_FINISH = 3'd6;

    localparam logic [1:0] TAG_UPPER = 2'd1;
    localparam logic [1:0] TAG_LOWER = 2'd2;
    localparam logic [1:0] TAG_FLAGS = 2'd3;

    // TS 38.212 Table 5.3.1.1-1, interleaving pattern for K up to 164
    localparam int INTERLEAVER [164] = '{
          0,   2,   4,   7,   9,  14,  19,  20,  24,  25,  26,  28,  31,  34,  42,  45,
         49,  50,  51,  53,  54,  56,  58,  59,  61,  62,  65,  66,  67,  69,  70,  71,
         72,  76,  77,  81,  82,  83,  87,  88,  89,  91,  93,  95,  98, 101, 104, 106,
        108, 110, 111, 113, 115, 118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138,
        139, 140,   1,   3,   5,   8,  10,  15,  21,  27,  29,  32,  35,  43,  46,  52,
         55,  57,  60,  63,  68,  73,  78,  84,  90,  92,  94,  96,  99, 102, 105, 107,
        109, 112, 114, 116, 121, 124, 128, 130, 133, 135, 141,   6,  11,  16,  22,  30,
         33,  36,  44,  47,  64,  74,  79,  85,  97, 100, 103, 117, 125, 131, 136, 142,
         12,  17,  23,  37,  48,  75,  80,  86, 137, 143,  13,  18,  38, 144,  39, 145,
         40, 146,  41, 147, 148, 149, 150, 151, 152, 153, 154, 155, 156, 157, 158, 159,
        160, 161, 162, 163
    };

    typedef struct packed {
        logic [3:0] op;
        logic       final_order;
        logic       g;
        logic [5:0] word;
        logic [7:0] terms;
        logic [6:0] partial_write;
        logic       buffer_write;
        logic       leaf_frozen;
        logic       memory_write;
        logic [5:0] write_address;
        logic       write_half;
        logic [5:0] write_stage;
        logic       path_read;
        logic [5:0] read_stage;
    } slot_t;

    function automatic logic [5:0] stage_base(input logic [3:0] stage);
        return 6'((7'd1 << (stage - 4'd3)) - 7'd1);
    endfunction

    function automatic logic [5:0] stage_onehot(input logic [3:0] stage);
        return 6'(7'd1 << (stage - 4'd3));
    endfunction

    function automatic logic [23:0] crc_shift(input logic [23:0] register, input logic bit_in);
        logic feedback;
        feedback = register[23] ^ bit_in;
        return {register[22:0], 1'b0} ^ (feedback ? 24'hB2B117 : 24'h0);
    endfunction

    function automatic logic [139:0][23:0] payload_rows();
        logic [23:0] register;
        logic [139:0][23:0] rows;
        // the last payload bit is entry 139 of the interleaving pattern
        register = crc_shift(24'h0, 1'b1);
        for (int distance = 0; distance < 140; distance++) begin
            rows[139 - distance] = register;
            register = crc_shift(register, 1'b0);
        end
        return rows;
    endfunction

    function automatic logic [23:0] ones_parity();
        logic [23:0] register;
        register = 24'h0;
        for (int count = 0; count < 24; count++) begin
            register = crc_shift(register, 1'b1);
        end
        return register;
    endfunction

    function automatic logic [23:0] crc_shift8(input logic [23:0] register);
        logic [23:0] shifted;
        shifted = register;
        for (int count = 0; count < 8; count++) begin
            shifted = crc_shift(shifted, 1'b0);
        end
        return shifted;
    endfunction

    localparam logic [139:0][23:0] PAYLOAD_ROWS = payload_rows();
    localparam logic [23:0] ONES_PARITY = ones_parity();

    logic [2:0]  phase;
    logic [3:0]  exponent;
    logic [3:0]  stage;
    logic        pass_g;
    logic [5:0]  index;
    logic [1:0]  tail_count;
    logic [5:0]  block;
    logic [3:0]  step;
    logic [1:0]  survivor_step;
    logic        last_frozen;
    logic [7:0]  flags_current;
    logic [7:0]  flags_next;

    logic [2:0]  phase_next;
    logic [3:0]  stage_next;
    logic        pass_g_next;
    logic [5:0]  index_next;
    logic [1:0]  tail_count_next;
    logic [5:0]  block_next;
    logic [3:0]  step_next;
    logic [1:0]  survivor_step_next;
    logic        last_frozen_next;
    logic        load_flags;

    slot_t       slot;
    logic        slot_channel_read;
    logic [5:0]  slot_channel_word;
    logic [1:0]  slot_channel_tag;
    logic [5:0]  slot_path_address;

    logic [5:0]  last_block;
    logic [5:0]  root_slots_last;
    logic [5:0]  root_quarter;
    logic [5:0]  root_half;
    logic [4:0]  pair;
    logic [5:0]  pair_word;
    logic [5:0]  next_pair_word;
    logic [5:0]  memory_half;
    logic [5:0]  memory_word;
    logic [5:0]  memory_slots_last;
    logic [5:0]  next_block;
    logic [3:0]  next_block_stage;
    logic [2:0]  leaf;
    logic        leaf_step;
    logic        advance_pass;
    logic [3:0]  slot_stage;

    slot_t       slot_read;
    slot_t       slot_macro;
    slot_t       slot_execute;
    logic        write_half;
    logic        frozen_pending;

    assign last_block = 6'((7'd1 << (exponent - 4'd3)) - 7'd1);
    assign root_slots_last = last_block;
    assign root_quarter = 6'(7'd1 << (exponent - 4'd5));
    assign root_half = 6'(7'd1 << (exponent - 4'd4));
    assign memory_half = 6'(7'd1 << (stage - 4'd4));
    assign memory_slots_last = 6'((7'd1 << (stage - 4'd3)) - 7'd1);

    // root pairs and memory words alternate between the two halves of the child, so that each
    // child word is complete one slot after its first half and the next pass never waits for it
    assign pair = index[5:1];
    assign pair_word = pair[0] ? (root_quarter + 6'(pair[4:1])) : 6'(pair[4:1]);
    assign next_pair_word = (!pair[0]) ? (root_quarter + 6'(pair[4:1])) : 6'(pair[4:1] + 4'd1);

    assign memory_word = index[0] ? (memory_half + 6'(index[5:1])) : 6'(index[5:1]);

    assign next_block = block + 6'd1;

    always_comb begin
        next_block_stage = 4'd9;
        for (int bit_index = 5; bit_index >= 0; bit_index--) begin
            if (next_block[bit_index]) begin
                next_block_stage = 4'(4 + bit_index);
            end
        end
    end

    always_comb begin
        case (step)
            4'd2: leaf = 3'd0;
            4'd3: leaf = 3'd1;
            4'd5: leaf = 3'd2;
            4'd6: leaf = 3'd3;
            4'd9: leaf = 3'd4;
            4'd10: leaf = 3'd5;
            4'd12: leaf = 3'd6;
            default: leaf = 3'd7;
        endcase
    end

    assign leaf_step = (step == 4'd2) || (step == 4'd3) || (step == 4'd5) || (step == 4'd6)
                       || (step == 4'd9) || (step == 4'd10) || (step == 4'd12) || (step == 4'd13);

    // next slot of the walk
    always_comb begin
        slot = '0;
        slot_channel_read = 1'b0;
        slot_channel_word = 6'd0;
        slot_channel_tag = 2'd0;
        slot_path_address = 6'd0;
        slot_stage = 4'd0;
        phase_next = phase;
        stage_next = stage;
        pass_g_next = pass_g;
        index_next = index;
        tail_count_next = tail_count;
        block_next = block;
        step_next = step;
        survivor_step_next = survivor_step;
        last_frozen_next = last_frozen;
        load_flags = 1'b0;
        advance_pass = 1'b0;

        if (phase != PHASE_IDLE && survivor_step == 2'd2) begin
            slot.op = OP_COMPARE;
            survivor_step_next = 2'd1;
        end else if (phase != PHASE_IDLE && survivor_step == 2'd1) begin
            slot.op = OP_SELECT;
            survivor_step_next = 2'd0;
        end else begin
            case (phase)
                PHASE_START: begin
                    slot_channel_read = 1'b1;
                    slot_channel_tag = TAG_FLAGS;
                    phase_next = PHASE_LEAD;
                end

                PHASE_LEAD: begin
                    slot_channel_read = 1'b1;
                    slot_channel_tag = TAG_UPPER;
                    phase_next = PHASE_CHAIN;
                    index_next = 6'd0;
                end

                PHASE_CHAIN: begin
                    slot.g = pass_g;
                    if (stage == exponent) begin
                        slot.op = OP_ROOT;
                        slot_stage = exponent;
                        slot.word = {pair_word[4:0], index[0]};
                        slot.memory_write = 1'b1;
                        slot.write_address = stage_base(exponent - 4'd1) + {pair[4:1], index[0]};
                        slot.write_half = pair[0];
                        slot.write_stage = stage_onehot(exponent - 4'd1);
                        slot_channel_read = !index[0] || (index != root_slots_last);
                        slot_channel_tag = index[0] ? TAG_UPPER : TAG_LOWER;
                        slot_channel_word = index[0] ? next_pair_word : (pair_word + root_half);
                        if (pass_g && (exponent == 4'd9) && !slot.word[5]) begin
                            slot.path_read = 1'b1;
                            slot_path_address = stage_base(4'd7) + {2'b00, slot.word[3:0]};
                            slot.read_stage = stage_onehot(4'd7);
                        end
                        if (index == root_slots_last) begin
                            if (exponent == 4'd6) begin
                                phase_next = PHASE_TAIL;
                                tail_count_next = 2'd2;
                            end else begin
                                advance_pass = 1'b1;
                            end
                        end else begin
                            index_next = index + 6'd1;
                        end
                    end else if (stage >= 4'd5) begin
                        slot.op = OP_MEMORY;
                        slot_stage = stage;
                        slot.word = memory_word;
                        slot.path_read = 1'b1;
                        slot_path_address = stage_base(stage) + memory_word;
                        slot.read_stage = stage_onehot(stage);
                        slot.memory_write = 1'b1;
                        slot.write_address = stage_base(stage - 4'd1) + {1'b0, index[5:1]};
                        slot.write_half = index[0];
                        slot.write_stage = stage_onehot(stage - 4'd1);
                        slot.buffer_write = (stage == 4'd5);
                        if (index == memory_slots_last) begin
                            advance_pass = 1'b1;
                        end else begin
                            index_next = index + 6'd1;
                        end
                    end else begin
                        slot.op = OP_FORWARD;
                        slot_stage = 4'd4;
                        slot.word = {5'd0, index[0]};
                        slot.path_read = pass_g;
                        slot_path_address = stage_base(4'd4) + {5'd0, index[0]};
                        slot.read_stage = stage_onehot(4'd4);
                        slot.memory_write = 1'b1;
                        slot.write_address = stage_base(4'd3);
                        slot.write_half = index[0];
                        slot.write_stage = stage_onehot(4'd3);
                        slot.buffer_write = 1'b1;
                        if (index[0]) begin
                            advance_pass = 1'b1;
                        end else begin
                            index_next = 6'd1;
                        end
                    end
                end

                // with N = 64 the pass below the root reads a word that the root writes in its
                // last slot, so two empty slots keep the read after the write
                PHASE_TAIL: begin
                    tail_count_next = tail_count - 2'd1;
                    if (tail_count == 2'd1) begin
                        advance_pass = 1'b1;
                    end
                end

                PHASE_BLOCK: begin
                    step_next = step + 4'd1;
                    case (step)
                        4'd0, 4'd7: begin
                            slot.op = OP_STAGE3;
                            slot_stage = 4'd3;
                        end
                        4'd1, 4'd4, 4'd8, 4'd11: begin
                            slot.op = OP_STAGE2;
                            slot_stage = 4'd2;
                        end
                        default: begin
                            slot.op = OP_STAGE1;
                            slot_stage = 4'd1;
                        end
                    endcase
                    slot.g = (step == 4'd3) || (step == 4'd4) || (step == 4'd6) || (step == 4'd7)
                             || (step == 4'd10) || (step == 4'd11) || (step == 4'd13);
                    if (step == 4'd0) begin
                        load_flags = 1'b1;
                        slot_channel_read = (block != last_block);
                        slot_channel_tag = TAG_FLAGS;
                        slot_channel_word = next_block;
                    end
                    if (step == 4'd7) begin
                        slot.path_read = 1'b1;
                        slot_path_address = stage_base(4'd3);
                        slot.read_stage = stage_onehot(4'd3);
                    end
                    if (leaf_step) begin
                        slot.leaf_frozen = !flags_current[leaf];
                        if (flags_current[leaf]) begin
                            survivor_step_next = 2'd2;
                        end
                    end
                    if (step == 4'd13) begin
                        if (block == last_block) begin
                            phase_next = PHASE_FINISH;
                            index_next = 6'd0;
                            last_frozen_next = !flags_current[7];
                        end else begin
                            block_next = next_block;
                            stage_next = next_block_stage;
                            pass_g_next = 1'b1;
                            index_next = 6'd0;
                            phase_next = (next_block_stage == exponent) ? PHASE_LEAD : PHASE_CHAIN;
                        end
                    end
                end

                PHASE_FINISH: begin
                    index_next = index + 6'd1;
                    case (index)
                        6'd0: begin
                            if (!last_frozen) begin
                                slot.op = OP_FINAL_COMPARE;
                                slot.final_order = 1'b1;
                                index_next = 6'd2;
                            end
                        end
                        6'd1: begin
                            slot.op = OP_FINAL_COMPARE;
                            slot.final_order = 1'b1;
                        end
                        6'd2: begin
                            slot.op = OP_FINAL_SELECT;
                            slot.final_order = 1'b1;
                        end
                        6'd3: slot.op = OP_NOP;
                        default: begin
                            slot.op = OP_DONE;
                            phase_next = PHASE_IDLE;
                        end
                    endcase
                end

                default: begin
                end
            endcase
        end

        if (advance_pass) begin
            index_next = 6'd0;
            if (stage == 4'd4) begin
                phase_next = PHASE_BLOCK;
                step_next = 4'd0;
            end else begin
                phase_next = PHASE_CHAIN;
                stage_next = stage - 4'd1;
                pass_g_next = 1'b0;
            end
        end

        // partial-sum terms of a g and the register that it writes
        if (slot.g) begin
            slot.terms[0] = slot_stage >= 4'd2;
            slot.terms[1] = slot_stage >= 4'd3;
            for (int term = 2; term < 7; term++) begin
                slot.terms[term] = (slot_stage >= 4'(term + 2)) && !slot.word[term - 2];
            end
            slot.terms[7] = (slot.op == OP_ROOT) && (exponent == 4'd9) && !slot.word[5];
            for (int term = 0; term < 7; term++) begin
                slot.partial_write[term] = (slot.op != OP_ROOT) && (slot_stage == 4'(term + 1));
            end
        end
    end

    // walk state
    always_ff @(posedge clk) begin
        if (in_reset || stop) begin
            phase <= PHASE_IDLE;
            survivor_step <= 2'd0;
        end else if (start) begin
            phase <= PHASE_START;
            survivor_step <= 2'd0;
        end else begin
            phase <= phase_next;
            survivor_step <= survivor_step_next;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            exponent <= code_exponent;
            stage <= code_exponent;
            pass_g <= 1'b0;
            index <= 6'd0;
            tail_count <= 2'd0;
            block <= 6'd0;
            step <= 4'd0;
            last_frozen <= 1'b0;
        end else begin
            stage <= stage_next;
            pass_g <= pass_g_next;
            index <= index_next;
            tail_count <= tail_count_next;
            block <= block_next;
            step <= step_next;
            last_frozen <= last_frozen_next;
        end
    end

    // information flags of the block
    logic flags_clk;

    clock_gate u_flags_gate (
        .clk       (clk),
        .enable    (flags_valid || load_flags),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
        if (flags_valid) begin
            flags_next <= flags;
        end
        if (load_flags) begin
            flags_current <= flags_next;
        end
    end

    assign decoding = (phase != PHASE_IDLE);

    // a slot executes three cycles after the walk chooses it, so its read is in time
    always_ff @(posedge clk) begin
        if (in_reset || stop) begin
            slot_read <= '0;
            slot_macro <= '0;
            slot_execute <= '0;
            channel_read_enable <= 1'b0;
            path_read_enable <= 1'b0;
        end else begin
            slot_read <= (phase == PHASE_IDLE) ? '0 : slot;
            slot_macro <= slot_read;
            slot_execute <= slot_macro;
            channel_read_enable <= (phase != PHASE_IDLE) && slot_channel_read;
            path_read_enable <= (phase != PHASE_IDLE) && slot.path_read;
        end
        channel_read_word <= slot_channel_word;
        channel_read_tag <= slot_channel_tag;
        path_read_address <= slot_path_address;
    end

    // the read fields of a slot end at the macro stage, and the top word bit at the terms
    logic unused_execute_read;

    assign unused_execute_read = ^{slot_execute.path_read, slot_execute.read_stage, slot_execute.word[5]};
    assign path_capture = slot_macro.path_read;
    assign read_stage = slot_macro.read_stage;
    assign macro_g = slot_macro.g;

    // operand source of the slot in the macro stage: root, memory word, forwarding buffer at
    // entries 3 and 2, at 2 and 1, at 1 and 0, stage of 4 and stage of 2 llrs
    always_comb begin
        macro_source = '0;
        case (slot_macro.op)
            OP_ROOT: macro_source[0] = 1'b1;
            OP_MEMORY: macro_source[1] = 1'b1;
            OP_FORWARD: begin
                macro_source[1] = slot_macro.g;
                macro_source[2] = !slot_macro.g && !slot_macro.word[0];
                macro_source[3] = !slot_macro.g && slot_macro.word[0];
            end
            OP_STAGE3: begin
                macro_source[1] = slot_macro.g;
                macro_source[4] = !slot_macro.g;
            end
            OP_STAGE2: macro_source[5] = 1'b1;
            OP_STAGE1: macro_source[6] = 1'b1;
            default: begin
            end
        endcase
    end

    assign execute_op = slot_execute.op;
    assign execute_g = slot_execute.g;
    assign execute_word = slot_execute.word[4:0];
    assign execute_terms = slot_execute.terms;
    assign execute_partial_write = slot_execute.partial_write;
    assign execute_buffer_write = slot_execute.buffer_write;
    assign execute_memory_write = slot_execute.memory_write;
    assign execute_write_stage = slot_execute.write_stage;
    assign execute_leaf_frozen = slot_execute.leaf_frozen;

    assign compare = (slot_execute.op == OP_COMPARE) || (slot_execute.op == OP_FINAL_COMPARE);
    assign select = (slot_execute.op == OP_SELECT) || (slot_execute.op == OP_FINAL_SELECT);
    assign final_select = slot_execute.final_order;
    assign finished = (slot_execute.op == OP_DONE);

    // write stage
    always_ff @(posedge clk) begin
        if (in_reset) begin
            write_enable <= 1'b0;
            frozen_pending <= 1'b0;
        end else begin
            write_enable <= slot_execute.memory_write;
            frozen_pending <= (slot_execute.op == OP_STAGE1) && slot_execute.leaf_frozen;
        end
        write_address <= slot_execute.write_address;
        write_half <= slot_execute.write_half;
    end

    assign frozen_update = frozen_pending;
    assign write_mask = write_half ? {4'hF, 4'h0, {28{1'b1}}, {28{1'b0}}}
                                   : {4'h0, 4'hF, {28{1'b0}}, {28{1'b1}}};

    // order of the information bits
    logic [163:0] kept;
    logic [163:0] remaining;
    logic [163:0] current;
    logic [163:0] lowest;
    logic [163:0] below;
    logic [163:0] prefix [9];
    logic         prime;
    logic         advance;
    logic         current_changed;
    logic [163:0] current_by_value;
    logic [23:0]  crc_xor_next;
    logic [23:0]  crc_onehot;
    logic         order_clk;
    logic         derived_clk;

    always_comb begin
        for (int position = 0; position < 164; position++) begin
            kept[position] = (9'(INTERLEAVER[position]) + {1'b0, information_length}) >= 9'd164;
        end
    end

    always_comb begin
        prefix[0] = remaining;
        for (int level = 0; level < 8; level++) begin
            for (int position = 0; position < 164; position++) begin
                if (position >= (1 << level)) begin
                    prefix[level + 1][position] = prefix[level][position] | prefix[level][position - (1 << level)];
                end else begin
                    prefix[level + 1][position] = prefix[level][position];
                end
            end
        end
        below = {prefix[8][162:0], 1'b0};
        lowest = remaining & ~below;
    end

    assign advance = prime || fanout_information;

    always_ff @(posedge clk) begin
        if (in_reset) begin
            prime <= 1'b0;
            current_changed <= 1'b0;
        end else begin
            prime <= start;
            current_changed <= advance || start;
        end
    end

    clock_gate u_order_gate (
        .clk       (clk),
        .enable    (start || advance),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (order_clk)
    );

    always_ff @(posedge order_clk) begin
        if (start) begin
            remaining <= kept;
            current <= '0;
        end else begin
            remaining <= remaining & ~lowest;
            current <= lowest;
        end
    end

    always_comb begin
        current_by_value = '0;
        for (int position = 0; position < 164; position++) begin
            current_by_value[INTERLEAVER[position]] = current[position];
        end
        crc_xor_next = '0;
        for (int value = 0; value < 140; value++) begin
            if (current_by_value[value]) begin
                crc_xor_next = crc_xor_next | PAYLOAD_ROWS[value];
            end
        end
        for (int parity = 0; parity < 24; parity++) begin
            crc_onehot[23 - parity] = current_by_value[140 + parity];
        end
    end

    clock_gate u_derived_gate (
        .clk       (clk),
        .enable    (current_changed),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (derived_clk)
    );

    // crc bits 8 to 23 are folded into the parity and checked against the rnti at the end
    always_ff @(posedge derived_clk) begin
        decided_onehot <= current_by_value[139:0];
        crc_xor <= crc_xor_next | {8'h00, crc_onehot[15:0]};
        crc_check <= crc_onehot[23:16];
    end

    // parity of the 24 leading ones for the payload size
    logic [7:0] init_remaining;
    logic       init_clk;

    clock_gate u_init_gate (
        .clk       (clk),
        .enable    (start || (init_remaining != 8'd0)),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (init_clk)
    );

    always_ff @(posedge init_clk) begin
        if (in_reset) begin
            init_remaining <= 8'd0;
        end else if (start) begin
            crc_init <= ONES_PARITY;
            init_remaining <= information_length - 8'd24;
        end else if (init_remaining >= 8'd8) begin
            crc_init <= crc_shift8(crc_init);
            init_remaining <= init_remaining - 8'd8;
        end else begin
            crc_init <= crc_shift(crc_init, 1'b0);
            init_remaining <= init_remaining - 8'd1;
        end
    end

endmodule
