module polar_list_decoder #(
    parameter int LIST_SIZE = 5
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cand_valid,
    output logic        cand_ready,
    input  logic [63:0] cand_data,
    input  logic        cand_last,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,

    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic in_reset;

    logic        cand_ready_q;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        ready_next;

    logic         candidate_loaded;
    logic         release_candidate;
    logic [15:0]  tag;
    logic [7:0]   first_cce;
    logic [3:0]   code_exponent;
    logic [7:0]   information_length;
    logic [3:0]   rnti_count;
    logic [127:0] rntis;
    logic [27:0]  root_upper;
    logic [27:0]  root_lower;
    logic         flags_valid;
    logic [7:0]   flags;

    logic         decoder_busy;
    logic         start;
    logic         decoding;
    logic         stop;
    logic         check_marks;

    logic         channel_read_enable;
    logic [5:0]   channel_read_word;
    logic [1:0]   channel_read_tag;
    logic         path_read_enable;
    logic [5:0]   path_read_address;
    logic         path_capture;
    logic [5:0]   read_stage;
    logic [6:0]   macro_source;
    logic         macro_g;
    logic [3:0]   execute_op;
    logic         execute_g;
    logic [4:0]   execute_word;
    logic [7:0]   execute_terms;
    logic [6:0]   execute_partial_write;
    logic         execute_buffer_write;
    logic         execute_memory_write;
    logic [5:0]   execute_write_stage;
    logic         execute_leaf_frozen;
    logic         write_enable;
    logic [5:0]   write_address;
    logic [63:0]  write_mask;
    logic         compare;
    logic         select;
    logic         final_select;
    logic         frozen_update;
    logic         finished;
    logic [139:0] decided_onehot;
    logic [23:0]  crc_xor;
    logic [7:0]   crc_check;
    logic [23:0]  crc_init;

    logic [LIST_SIZE-1:0]                active;
    logic [LIST_SIZE-1:0][LIST_SIZE-1:0] parent;
    logic [LIST_SIZE-1:0][LIST_SIZE-1:0] operand_parent;
    logic [LIST_SIZE-1:0]                operand_fanout;
    logic [LIST_SIZE-1:0]                decided;
    logic                                fanout;
    logic                                fanout_information;
    logic                                promote;
    logic [LIST_SIZE-1:0]                promote_path;

    logic [LIST_SIZE-1:0][63:0]          memory_data;
    logic [LIST_SIZE-1:0][31:0]          write_data;
    logic [LIST_SIZE-1:0][5:0]           leaf_magnitude;
    logic [LIST_SIZE-1:0]                leaf_negative;
    logic [139:0]                        first_decided_bits;
    logic [LIST_SIZE-1:0][23:0]          parity;
    logic [LIST_SIZE-1:0]                marked;

    logic         offer_valid;
    logic [63:0]  offer_data;
    logic         offer_last;
    logic         offer_taken;
    logic         res_valid_q;
    logic [63:0]  res_data_q;
    logic         res_last_q;
    logic         output_load;
    logic         output_clk;

    // reset register, active high inside the partition
    always_ff @(posedge clk) begin
        in_reset <= !rst_n;
    end

    // candidate port
    assign cand_ready = cand_ready_q && !in_reset;

    always_ff @(posedge clk) begin
        if (in_reset) begin
            cand_ready_q <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            cand_ready_q <= ready_next;
            beat_valid <= cand_valid && cand_ready;
        end
        beat_data <= cand_data;
        beat_last <= cand_last;
    end

    channel_llr_buffer u_channel (
        .clk                (clk),
        .in_reset           (in_reset),
        .scan_en            (scan_en),
        .beat_valid         (beat_valid),
        .beat_data          (beat_data),
        .beat_last          (beat_last),
        .ready_now          (cand_ready_q),
        .ready_next         (ready_next),
        .candidate_loaded   (candidate_loaded),
        .release_candidate  (release_candidate),
        .tag                (tag),
        .first_cce          (first_cce),
        .code_exponent      (code_exponent),
        .information_length (information_length),
        .rnti_count         (rnti_count),
        .rntis              (rntis),
        .read_enable        (channel_read_enable),
        .read_word          (channel_read_word),
        .read_tag           (channel_read_tag),
        .root_high          (execute_word[0]),
        .root_upper         (root_upper),
        .root_lower         (root_lower),
        .flags_valid        (flags_valid),
        .flags              (flags)
    );

    // one candidate owns the paths from its start to the release of its result
    assign start = candidate_loaded && !decoder_busy;

    always_ff @(posedge clk) begin
        if (in_reset) begin
            decoder_busy <= 1'b0;
            check_marks <= 1'b0;
        end else begin
            if (start) begin
                decoder_busy <= 1'b1;
            end else if (release_candidate) begin
                decoder_busy <= 1'b0;
            end
            check_marks <= fanout_information && decoding;
        end
    end

    // early stop once every active path is marked
    assign stop = check_marks && ((marked | ~active) == '1);

    decode_scheduler u_scheduler (
        .clk                   (clk),
        .in_reset              (in_reset),
        .scan_en               (scan_en),
        .start                 (start),
        .code_exponent         (code_exponent),
        .information_length    (information_length),
        .stop                  (stop),
        .decoding              (decoding),
        .flags_valid           (flags_valid),
        .flags                 (flags),
        .channel_read_enable   (channel_read_enable),
        .channel_read_word     (channel_read_word),
        .channel_read_tag      (channel_read_tag),
        .path_read_enable      (path_read_enable),
        .path_read_address     (path_read_address),
        .path_capture          (path_capture),
        .read_stage            (read_stage),
        .macro_source          (macro_source),
        .macro_g               (macro_g),
        .execute_op            (execute_op),
        .execute_g             (execute_g),
        .execute_word          (execute_word),
        .execute_terms         (execute_terms),
        .execute_partial_write (execute_partial_write),
        .execute_buffer_write  (execute_buffer_write),
        .execute_memory_write  (execute_memory_write),
        .execute_write_stage   (execute_write_stage),
        .execute_leaf_frozen   (execute_leaf_frozen),
        .write_enable          (write_enable),
        .write_address         (write_address),
        .write_mask            (write_mask),
        .compare               (compare),
        .select                (select),
        .final_select          (final_select),
        .frozen_update         (frozen_update),
        .finished              (finished),
        .fanout_information    (fanout_information),
        .decided_onehot        (decided_onehot),
        .crc_xor               (crc_xor),
        .crc_check             (crc_check),
        .crc_init              (crc_init)
    );

    for (genvar path = 0; path < LIST_SIZE; path++) begin : g_path
        path_memory u_memory (
            .clk           (clk),
            .in_reset      (in_reset),
            .scan_en       (scan_en),
            .read_enable   (path_read_enable),
            .read_address  (path_read_address),
            .capture       (path_capture),
            .read_data     (memory_data[path]),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    ({write_data[path][31:28], write_data[path][31:28],
                             write_data[path][27:0], write_data[path][27:0]}),
            .write_mask    (write_mask)
        );

        crc_checker #(
            .LIST_SIZE (LIST_SIZE)
        ) u_crc (
            .clk                (clk),
            .in_reset           (in_reset),
            .scan_en            (scan_en),
            .start              (start),
            .fanout             (fanout),
            .fanout_information (fanout_information),
            .parent             (parent[path]),
            .decided            (decided[path]),
            .parity_all         (parity),
            .marked_all         (marked),
            .crc_xor            (crc_xor),
            .crc_check          (crc_check),
            .crc_init           (crc_init[23:16]),
            .parity             (parity[path]),
            .marked             (marked[path])
        );
    end

    path_metric_sorter #(
        .LIST_SIZE (LIST_SIZE)
    ) u_sorter (
        .clk                (clk),
        .in_reset           (in_reset),
        .scan_en            (scan_en),
        .start              (start),
        .frozen_update      (frozen_update),
        .compare            (compare),
        .select             (select),
        .final_select       (final_select),
        .promote            (promote),
        .promote_path       (promote_path),
        .leaf_magnitude     (leaf_magnitude),
        .leaf_negative      (leaf_negative),
        .active             (active),
        .parent             (parent),
        .operand_parent     (operand_parent),
        .operand_fanout     (operand_fanout),
        .decided            (decided),
        .fanout             (fanout),
        .fanout_information (fanout_information)
    );

    survivor_control #(
        .LIST_SIZE (LIST_SIZE)
    ) u_survivor (
        .clk                   (clk),
        .in_reset              (in_reset),
        .scan_en               (scan_en),
        .read_stage            (read_stage),
        .macro_source          (macro_source),
        .macro_g               (macro_g),
        .execute_op            (execute_op),
        .execute_g             (execute_g),
        .execute_word          (execute_word),
        .execute_terms         (execute_terms),
        .execute_partial_write (execute_partial_write),
        .execute_buffer_write  (execute_buffer_write),
        .execute_memory_write  (execute_memory_write),
        .execute_write_stage   (execute_write_stage),
        .execute_leaf_frozen   (execute_leaf_frozen),
        .memory_data           (memory_data),
        .root_upper            (root_upper),
        .root_lower            (root_lower),
        .fanout                (fanout),
        .fanout_information    (fanout_information),
        .parent                (parent),
        .operand_parent        (operand_parent),
        .operand_fanout        (operand_fanout),
        .decided               (decided),
        .decided_onehot        (decided_onehot),
        .write_data            (write_data),
        .leaf_magnitude        (leaf_magnitude),
        .leaf_negative         (leaf_negative),
        .first_decided_bits    (first_decided_bits)
    );

    result_builder #(
        .LIST_SIZE (LIST_SIZE)
    ) u_result (
        .clk                (clk),
        .in_reset           (in_reset),
        .scan_en            (scan_en),
        .decode_start       (start),
        .finished           (finished),
        .stopped            (stop),
        .active             (active),
        .marked             (marked),
        .parity             (parity),
        .crc_init           (crc_init[15:0]),
        .decided_bits       (first_decided_bits),
        .tag                (tag),
        .first_cce          (first_cce),
        .information_length (information_length),
        .rnti_count         (rnti_count),
        .rntis              (rntis),
        .release_candidate  (release_candidate),
        .promote            (promote),
        .promote_path       (promote_path),
        .beat_valid         (offer_valid),
        .beat_data          (offer_data),
        .beat_last          (offer_last),
        .beat_taken         (offer_taken)
    );

    // result port: the register loads when it is empty or its beat is taken
    assign output_load = !res_valid_q || res_ready;
    assign offer_taken = offer_valid && output_load;

    always_ff @(posedge clk) begin
        if (in_reset) begin
            res_valid_q <= 1'b0;
        end else if (output_load) begin
            res_valid_q <= offer_valid;
        end
    end

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (offer_taken),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (in_reset) begin
            res_last_q <= 1'b0;
        end else begin
            res_last_q <= offer_last;
        end
        res_data_q <= offer_data;
    end

    assign res_valid = res_valid_q && !in_reset;
    assign res_data = res_data_q;
    assign res_last = res_last_q;

    // chains are stitched after synthesis
    logic unused_scan;

    assign unused_scan = ^scan_in;
    assign scan_out = 4'd0;

endmodule
