module survivor_control #(
    parameter int LIST_SIZE = 5
) (
    input  logic                                clk,
    input  logic                                in_reset,
    input  logic                                scan_en,

    input  logic [5:0]                          read_stage,
    input  logic [6:0]                          macro_source,
    input  logic                                macro_g,

    input  logic [3:0]                          execute_op,
    input  logic                                execute_g,
    input  logic [4:0]                          execute_word,
    input  logic [7:0]                          execute_terms,
    input  logic [6:0]                          execute_partial_write,
    input  logic                                execute_buffer_write,
    input  logic                                execute_memory_write,
    input  logic [5:0]                          execute_write_stage,
    input  logic                                execute_leaf_frozen,

    input  logic [LIST_SIZE-1:0][63:0]          memory_data,
    input  logic [27:0]                         root_upper,
    input  logic [27:0]                         root_lower,

    input  logic                                fanout,
    input  logic                                fanout_information,
    input  logic [LIST_SIZE-1:0][LIST_SIZE-1:0] parent,
    input  logic [LIST_SIZE-1:0][LIST_SIZE-1:0] operand_parent,
    input  logic [LIST_SIZE-1:0]                operand_fanout,
    input  logic [LIST_SIZE-1:0]                decided,
    input  logic [139:0]                        decided_onehot,

    output logic [LIST_SIZE-1:0][31:0]          write_data,
    output logic [LIST_SIZE-1:0][5:0]           leaf_magnitude,
    output logic [LIST_SIZE-1:0]                leaf_negative,
    output logic [139:0]                        first_decided_bits
);

    localparam logic [3:0] OP_STAGE3 = 4'd4;
    localparam logic [3:0] OP_STAGE2 = 4'd5;
    localparam logic [3:0] OP_STAGE1 = 4'd6;

    localparam int SLOT_BITS = (LIST_SIZE > 4) ? 3 : 2;

    // partial sums of the left siblings on the path: registers 0 to 2 (1, 2 and 4 bits) are copied
    // with their path; registers 3 to 6 (8 to 64 bits, at offset 2^k - 8) stay in the slot that
    // wrote them and are found through the pointer of stage k, since the g that writes register k
    // also writes stage k
    logic [LIST_SIZE-1:0][5:0][SLOT_BITS-1:0] pointer;
    logic [LIST_SIZE-1:0][LIST_SIZE-1:0]      source;
    logic [LIST_SIZE-1:0][LIST_SIZE-1:0]      source_now;
    logic [LIST_SIZE-1:0][6:0]                partial_low;
    logic [LIST_SIZE-1:0][119:0]              partial_high;
    logic [LIST_SIZE-1:0][3:0][3:0]           partial_group;
    logic [LIST_SIZE-1:0][27:0]               stage2;
    logic [LIST_SIZE-1:0][13:0]               stage1;
    logic [LIST_SIZE-1:0]                     last_bit;
    logic [LIST_SIZE-1:0][3:0][27:0]          buffer;

    logic [LIST_SIZE-1:0][LIST_SIZE-1:0]      source_effective;
    logic [LIST_SIZE-1:0][63:0]               selected_word;
    logic [LIST_SIZE-1:0][6:0]                low_effective;
    logic [LIST_SIZE-1:0][3:0][SLOT_BITS-1:0] holder;
    logic [LIST_SIZE-1:0][3:0][3:0]           high_effective;
    logic [LIST_SIZE-1:0][27:0]               stage2_effective;
    logic [LIST_SIZE-1:0][13:0]               stage1_effective;
    logic [LIST_SIZE-1:0]                     last_effective;
    logic [LIST_SIZE-1:0][5:0][SLOT_BITS-1:0] pointer_parent;
    logic [LIST_SIZE-1:0][139:0]              decided_bits;
    logic [LIST_SIZE-1:0][139:0]              decided_parent;
    logic [LIST_SIZE-1:0][3:0]                beta;
    logic [LIST_SIZE-1:0][27:0]               upper;
    logic [LIST_SIZE-1:0][27:0]               lower;
    logic [LIST_SIZE-1:0][27:0]               result;
    logic [LIST_SIZE-1:0][23:0]               magnitude;

    logic pointer_clk;
    logic partial_clk;
    logic stage2_clk;
    logic stage1_clk;
    logic buffer_clk;
    logic leaf_clk;
    logic write_clk;
    logic last_clk;
    logic decided_clk;

    logic [LIST_SIZE-1:0][6:0]                operand_source;
    logic [LIST_SIZE-1:0]                     operand_g;

    logic stage3_op;
    logic stage2_op;
    logic stage1_op;

    assign stage3_op = (execute_op == OP_STAGE3);
    assign stage2_op = (execute_op == OP_STAGE2);
    assign stage1_op = (execute_op == OP_STAGE1);

    // operand source and mode, one copy for each path to keep their fanout low
    always_ff @(posedge clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            operand_source[path] <= macro_source;
            operand_g[path] <= macro_g;
        end
    end

    // values of the parent of each slot, which is the slot itself but in the cycle after a selection
    always_comb begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            source_effective[slot] = '0;
            source_now[slot] = '0;
            low_effective[slot] = '0;
            stage2_effective[slot] = '0;
            stage1_effective[slot] = '0;
            holder[slot] = '0;
            pointer_parent[slot] = '0;
            decided_parent[slot] = '0;
            for (int stage = 0; stage < 6; stage++) begin
                if (read_stage[stage]) begin
                    source_now[slot] = source_now[slot] | (LIST_SIZE'(1) << pointer[slot][stage]);
                end
            end
            for (int path = 0; path < LIST_SIZE; path++) begin
                if (operand_parent[slot][path]) begin
                    source_effective[slot] = source_effective[slot] | source[path];
                    low_effective[slot] = low_effective[slot] | partial_low[path];
                    stage2_effective[slot] = stage2_effective[slot] | stage2[path];
                    stage1_effective[slot] = stage1_effective[slot] | stage1[path];
                    holder[slot] = holder[slot] | pointer[path][3:0];
                end
                if (parent[slot][path]) begin
                    pointer_parent[slot] = pointer_parent[slot] | pointer[path];
                    decided_parent[slot] = decided_parent[slot] | decided_bits[path];
                end
            end
            last_effective[slot] = operand_fanout[slot] ? decided[slot] : last_bit[slot];
            for (int register_index = 0; register_index < 4; register_index++) begin
                high_effective[slot][register_index] = partial_group[holder[slot][register_index]][register_index];
            end
        end
    end

    // word of the memory that each path reads its stage from
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            source[slot] <= '0;
            if (fanout) begin
                for (int path = 0; path < LIST_SIZE; path++) begin
                    if (parent[slot][path]) begin
                        source[slot] <= source_now[path];
                    end
                end
            end else begin
                source[slot] <= source_now[slot];
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            selected_word[slot] = '0;
            for (int path = 0; path < LIST_SIZE; path++) begin
                selected_word[slot] = selected_word[slot] | ({64{source_effective[slot][path]}} & memory_data[path]);
            end
        end
    end

    for (genvar path = 0; path < LIST_SIZE; path++) begin : g_path
        // groups of four partial sums that the current word needs
        assign partial_group[path][0] = partial_high[path][4 * execute_word[0] +: 4];
        assign partial_group[path][1] = partial_high[path][8 + 4 * execute_word[1:0] +: 4];
        assign partial_group[path][2] = partial_high[path][24 + 4 * execute_word[2:0] +: 4];
        assign partial_group[path][3] = partial_high[path][56 + 4 * execute_word[3:0] +: 4];

        // partial sum of each lane, u of the last leaf plus the left-sibling terms
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            assign beta[path][lane] = last_effective[path]
                ^ (execute_terms[0] && (lane % 2 == 0) && low_effective[path][0])
                ^ (execute_terms[1] && (lane < 2) && low_effective[path][1 + lane % 2])
                ^ (execute_terms[2] && low_effective[path][3 + lane])
                ^ (execute_terms[3] && high_effective[path][0][lane])
                ^ (execute_terms[4] && high_effective[path][1][lane])
                ^ (execute_terms[5] && high_effective[path][2][lane])
                ^ (execute_terms[6] && high_effective[path][3][lane])
                ^ (execute_terms[7] && selected_word[path][56 + 4 * execute_word[4] + lane]);
        end

        // operands
        always_comb begin
            upper[path] = ({28{operand_source[path][0]}} & root_upper)
                        | ({28{operand_source[path][1]}} & selected_word[path][27:0])
                        | ({28{operand_source[path][2]}} & buffer[path][3])
                        | ({28{operand_source[path][3]}} & buffer[path][2])
                        | ({28{operand_source[path][4]}} & buffer[path][1])
                        | ({28{operand_source[path][5]}} & {14'd0, stage2_effective[path][13:0]})
                        | ({28{operand_source[path][6]}} & {21'd0, stage1_effective[path][6:0]});
            lower[path] = ({28{operand_source[path][0]}} & root_lower)
                        | ({28{operand_source[path][1]}} & selected_word[path][55:28])
                        | ({28{operand_source[path][2]}} & buffer[path][2])
                        | ({28{operand_source[path][3]}} & buffer[path][1])
                        | ({28{operand_source[path][4]}} & buffer[path][0])
                        | ({28{operand_source[path][5]}} & {14'd0, stage2_effective[path][27:14]})
                        | ({28{operand_source[path][6]}} & {21'd0, stage1_effective[path][13:7]});
        end

        for (genvar lane = 0; lane < 4; lane++) begin : g_element
            processing_element u_element (
                .g_mode      (operand_g[path]),
                .partial_sum (beta[path][lane]),
                .upper       (upper[path][7 * lane +: 7]),
                .lower       (lower[path][7 * lane +: 7]),
                .result      (result[path][7 * lane +: 7]),
                .magnitude   (magnitude[path][6 * lane +: 6])
            );
        end
    end

    // memory write data: four llrs and, after a g, the partial sums of the left sibling
    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (execute_memory_write),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            write_data[path] <= {execute_g ? beta[path] : 4'd0, result[path]};
        end
    end

    // forwarding buffer of the stages of 16 and 8 llrs, results shifting in at entry 0
    clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (execute_buffer_write),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            buffer[path] <= {buffer[path][2:0], result[path]};
        end
    end

    // flip-flop stages of 4 and 2 llrs
    clock_gate u_stage2_gate (
        .clk       (clk),
        .enable    (stage3_op || fanout),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            stage2[path] <= stage3_op ? result[path] : stage2_effective[path];
        end
    end

    clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (stage2_op || fanout),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            stage1[path] <= stage2_op ? result[path][13:0] : stage1_effective[path];
        end
    end

    // leaf llr
    clock_gate u_leaf_gate (
        .clk       (clk),
        .enable    (stage1_op),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (leaf_clk)
    );

    always_ff @(posedge leaf_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            leaf_negative[path] <= result[path][6];
            leaf_magnitude[path] <= magnitude[path][5:0];
        end
    end

    // decision of the last leaf: 0 for a frozen bit, the child's bit after a selection
    clock_gate u_last_gate (
        .clk       (clk),
        .enable    ((stage1_op && execute_leaf_frozen) || fanout),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (last_clk)
    );

    always_ff @(posedge last_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            last_bit[path] <= !(stage1_op && execute_leaf_frozen) && last_effective[path];
        end
    end

    // partial sum registers, a g writing the group of its word into its own slot
    clock_gate u_partial_gate (
        .clk       (clk),
        .enable    ((execute_partial_write != 7'd0) || fanout),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            logic [6:0] next;
            next = low_effective[path];
            if (execute_partial_write[0]) begin
                next[0] = beta[path][0];
            end
            if (execute_partial_write[1]) begin
                next[2:1] = beta[path][1:0];
            end
            if (execute_partial_write[2]) begin
                next[6:3] = beta[path];
            end
            partial_low[path] <= next;
            // groups are matched to the word because Yosys writes a variable-offset part select as a
            // select that starts below bit 0, and Verilator reads that as zero
            for (int group = 0; group < 2; group++) begin
                if (execute_partial_write[3] && (execute_word[0] == 1'(group))) begin
                    partial_high[path][4 * group +: 4] <= beta[path];
                end
            end
            for (int group = 0; group < 4; group++) begin
                if (execute_partial_write[4] && (execute_word[1:0] == 2'(group))) begin
                    partial_high[path][8 + 4 * group +: 4] <= beta[path];
                end
            end
            for (int group = 0; group < 8; group++) begin
                if (execute_partial_write[5] && (execute_word[2:0] == 3'(group))) begin
                    partial_high[path][24 + 4 * group +: 4] <= beta[path];
                end
            end
            for (int group = 0; group < 16; group++) begin
                if (execute_partial_write[6] && (execute_word[3:0] == 4'(group))) begin
                    partial_high[path][56 + 4 * group +: 4] <= beta[path];
                end
            end
        end
    end

    // stage pointers: a write of a stage points the path at its own memory and registers
    clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    ((execute_write_stage != 6'd0) || fanout),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            for (int stage = 0; stage < 6; stage++) begin
                if (execute_write_stage[stage]) begin
                    pointer[path][stage] <= SLOT_BITS'(path);
                end else if (fanout) begin
                    pointer[path][stage] <= pointer_parent[path][stage];
                end
            end
        end
    end

    // decided bits by position of the interleaving pattern
    clock_gate u_decided_gate (
        .clk       (clk),
        .enable    (fanout),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (decided_clk)
    );

    always_ff @(posedge decided_clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            for (int position = 0; position < 140; position++) begin
                if (fanout_information && decided_onehot[position]) begin
                    decided_bits[path][position] <= decided[path];
                end else begin
                    decided_bits[path][position] <= decided_parent[path][position];
                end
            end
        end
    end

    assign first_decided_bits = decided_bits[0];

endmodule
