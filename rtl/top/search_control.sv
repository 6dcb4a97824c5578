module search_control (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             axi_rst_n,
    input  logic             scan_en,

    input  logic             start_toggle,

    input  logic [17:0]      mapping,
    input  logic [6:0]       slot,
    input  logic [15:0]      n_id,
    input  logic [15:0]      c_rnti,
    input  logic [7:0][15:0] rnti,
    input  logic [3:0][25:0] ss_config,
    input  logic [3:0][15:0] ss_sizes,

    output logic [17:0]      search_mapping,
    output logic [6:0]       search_slot,
    output logic [15:0]      search_n_id,
    output logic [15:0]      search_c_rnti,
    output logic [7:0][15:0] search_rnti,
    output logic [3:0][25:0] search_ss_config,
    output logic [3:0][15:0] search_ss_sizes,

    input  logic             coreset_complete,
    output logic             extractor_start,
    input  logic             extractor_done,
    input  logic [9:0]       candidate_total,

    input  logic [9:0]       result_count,
    input  logic [9:0]       dci_count,
    input  logic [11:0]      decode_max,
    output logic             clear_counts,

    output logic             busy,
    output logic             done_toggle,
    output logic             searching,
    output logic             search_end,

    output logic [9:0]       stat_candidates,
    output logic [9:0]       stat_dcis,
    output logic [31:0]      stat_search_cycles,
    output logic [11:0]      stat_decode_max
);

    logic        start_seen;
    logic        start_command;
    logic        launch;
    logic        total_known;
    logic [9:0]  total;
    logic        copy_clk;
    logic        total_clk;
    logic        cycle_clk;
    logic [31:0] search_cycles;
    logic        stat_clk;

    // start command from axi_clk
    // The receiver follows the sender in every cycle and acts only while both domains are out
    // of reset, so a reset of either side alone never creates or repeats a start.
    always_ff @(posedge clk) begin
        start_seen <= start_toggle;
    end

    assign start_command = (start_toggle ^ start_seen) & rst_n & axi_rst_n;
    assign clear_counts = start_command;

    // configuration copy
    clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (start_command),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        search_mapping <= mapping;
        search_slot <= slot;
        search_n_id <= n_id;
        search_c_rnti <= c_rnti;
        search_rnti <= rnti;
        search_ss_config <= ss_config;
        search_ss_sizes <= ss_sizes;
    end

    // search sequence
    assign launch = busy & ~searching & coreset_complete;
    assign search_end = searching & total_known & (result_count == total);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done_toggle <= 1'b0;
            searching <= 1'b0;
            extractor_start <= 1'b0;
            total_known <= 1'b0;
        end else begin
            extractor_start <= launch;
            if (start_command) begin
                busy <= 1'b1;
            end else if (launch) begin
                searching <= 1'b1;
                total_known <= 1'b0;
            end else if (search_end) begin
                busy <= 1'b0;
                done_toggle <= ~done_toggle;
                searching <= 1'b0;
            end else if (searching & extractor_done) begin
                total_known <= 1'b1;
            end
        end
    end

    clock_gate u_total_gate (
        .clk       (clk),
        .enable    (extractor_done),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (total_clk)
    );

    always_ff @(posedge total_clk) begin
        total <= candidate_total;
    end

    // search length, counting the launch cycle as the first
    clock_gate u_cycle_gate (
        .clk       (clk),
        .enable    (launch | searching),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (cycle_clk)
    );

    always_ff @(posedge cycle_clk) begin
        if (launch) begin
            search_cycles <= 32'd1;
        end else if (~&search_cycles) begin
            search_cycles <= search_cycles + 32'd1;
        end
    end

    // status counters of the last search
    clock_gate u_stat_gate (
        .clk       (clk),
        .enable    (search_end),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (stat_clk)
    );

    always_ff @(posedge stat_clk) begin
        if (!rst_n) begin
            stat_candidates <= '0;
            stat_dcis <= '0;
            stat_search_cycles <= '0;
            stat_decode_max <= '0;
        end else begin
            stat_candidates <= result_count;
            stat_dcis <= dci_count;
            stat_search_cycles <= search_cycles;
            stat_decode_max <= decode_max;
        end
    end

endmodule
