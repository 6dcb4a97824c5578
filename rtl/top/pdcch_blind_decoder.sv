module pdcch_blind_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    input  logic        llr_valid,
    output logic        llr_ready,
    input  logic [63:0] llr_data,

    output logic        dci_valid,
    input  logic        dci_ready,
    output logic [63:0] dci_data,
    output logic        dci_last,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    logic                    clk_domain_rst_n;
    logic                    axi_domain_rst_n;

    logic [8:0]              geometry_n_rb;
    logic [1:0]              geometry_symbols;
    logic [1:0]              geometry_first;
    logic [9:0]              geometry_words;
    logic [17:0]             mapping;
    logic [6:0]              slot;
    logic [15:0]             n_id;
    logic [15:0]             c_rnti;
    logic [7:0][15:0]        rnti;
    logic [3:0][25:0]        ss_config;
    logic [3:0][15:0]        ss_sizes;
    logic                    start_toggle;

    logic [17:0]             search_mapping;
    logic [6:0]              search_slot;
    logic [15:0]             search_n_id;
    logic [15:0]             search_c_rnti;
    logic [7:0][15:0]        search_rnti;
    logic [3:0][25:0]        search_ss_config;
    logic [3:0][15:0]        search_ss_sizes;

    logic                    busy;
    logic                    done_toggle;
    logic                    searching;
    logic                    search_end;
    logic                    clear_counts;
    logic [9:0]              result_count;
    logic [9:0]              dci_count;
    logic [11:0]             decode_max;
    logic [9:0]              stat_candidates;
    logic [9:0]              stat_dcis;
    logic [31:0]             stat_search_cycles;
    logic [11:0]             stat_decode_max;

    logic                    coreset_complete;
    logic [8:0]              coreset_n_rb;
    logic [1:0]              coreset_symbols;
    logic [7:0]              ingest_enable;
    logic [7:0]              ingest_address;
    logic [63:0]             ingest_write_data;

    logic                    extractor_start;
    logic                    extractor_done;
    logic [9:0]              candidate_total;
    logic [7:0]              bank_enable;
    logic [7:0]              bank_write;
    logic [7:0][7:0]         bank_address;
    logic [7:0][63:0]        bank_write_data;
    logic [7:0][63:0]        bank_read_data;

    logic                    cand_valid;
    logic                    cand_ready;
    logic [63:0]             cand_data;
    logic                    cand_last;

    logic [3:0]              dispatch_valid;
    logic [3:0]              dispatch_ready;
    logic [63:0]             dispatch_data;
    logic                    dispatch_last;

    logic [3:0]              decoder_cand_valid;
    logic [3:0]              decoder_cand_ready;
    logic [3:0][63:0]        decoder_cand_data;
    logic [3:0]              decoder_cand_last;
    logic [3:0]              decoder_res_valid;
    logic [3:0]              decoder_res_ready;
    logic [3:0][63:0]        decoder_res_data;
    logic [3:0]              decoder_res_last;

    logic [3:0]              result_valid;
    logic [3:0]              result_ready;
    logic [3:0][63:0]        result_data;
    logic [3:0]              result_last;

    logic                    queue_valid;
    logic                    queue_ready;
    logic [63:0]             queue_data;
    logic                    queue_last;

    // reset registers
    always_ff @(posedge clk) begin
        clk_domain_rst_n <= rst_n;
    end

    always_ff @(posedge axi_clk) begin
        axi_domain_rst_n <= axi_rst_n;
    end

    // register file on axi_clk
    axi_lite_registers u_registers (
        .axi_clk            (axi_clk),
        .rst_n              (axi_domain_rst_n),
        .scan_en            (scan_en),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (s_axi_awready),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (s_axi_wready),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (s_axi_bvalid),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (s_axi_bresp),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (s_axi_arready),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (s_axi_rvalid),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (s_axi_rdata),
        .s_axi_rresp        (s_axi_rresp),
        .clk_domain_rst_n         (clk_domain_rst_n),
        .busy               (busy),
        .coreset_ready      (coreset_complete),
        .done_toggle        (done_toggle),
        .stat_candidates    (stat_candidates),
        .stat_dcis          (stat_dcis),
        .stat_search_cycles (stat_search_cycles),
        .stat_decode_max    (stat_decode_max),
        .start_toggle       (start_toggle),
        .n_rb               (geometry_n_rb),
        .symbols            (geometry_symbols),
        .first_symbol       (geometry_first),
        .symbol_words       (geometry_words),
        .mapping            (mapping),
        .slot               (slot),
        .n_id               (n_id),
        .c_rnti             (c_rnti),
        .rnti               (rnti),
        .ss_config          (ss_config),
        .ss_sizes           (ss_sizes)
    );

    // start, configuration copy and status counters
    search_control u_search_control (
        .clk                (clk),
        .rst_n              (clk_domain_rst_n),
        .axi_rst_n          (axi_domain_rst_n),
        .scan_en            (scan_en),
        .start_toggle       (start_toggle),
        .mapping            (mapping),
        .slot               (slot),
        .n_id               (n_id),
        .c_rnti             (c_rnti),
        .rnti               (rnti),
        .ss_config          (ss_config),
        .ss_sizes           (ss_sizes),
        .search_mapping     (search_mapping),
        .search_slot        (search_slot),
        .search_n_id        (search_n_id),
        .search_c_rnti      (search_c_rnti),
        .search_rnti        (search_rnti),
        .search_ss_config   (search_ss_config),
        .search_ss_sizes    (search_ss_sizes),
        .coreset_complete   (coreset_complete),
        .extractor_start    (extractor_start),
        .extractor_done     (extractor_done),
        .candidate_total    (candidate_total),
        .result_count       (result_count),
        .dci_count          (dci_count),
        .decode_max         (decode_max),
        .clear_counts       (clear_counts),
        .busy               (busy),
        .done_toggle        (done_toggle),
        .searching          (searching),
        .search_end         (search_end),
        .stat_candidates    (stat_candidates),
        .stat_dcis          (stat_dcis),
        .stat_search_cycles (stat_search_cycles),
        .stat_decode_max    (stat_decode_max)
    );

    // ingest and coreset storage
    llr_ingest u_ingest (
        .clk              (clk),
        .rst_n            (clk_domain_rst_n),
        .scan_en          (scan_en),
        .llr_valid        (llr_valid),
        .llr_ready        (llr_ready),
        .llr_data         (llr_data),
        .geometry_n_rb    (geometry_n_rb),
        .geometry_symbols (geometry_symbols),
        .geometry_first   (geometry_first),
        .geometry_words   (geometry_words),
        .release_coreset  (search_end),
        .coreset_complete (coreset_complete),
        .n_rb             (coreset_n_rb),
        .symbols          (coreset_symbols),
        .write_enable     (ingest_enable),
        .write_address    (ingest_address),
        .write_data       (ingest_write_data)
    );

    coreset_buffer u_buffer (
        .clk               (clk),
        .rst_n             (clk_domain_rst_n),
        .scan_en           (scan_en),
        .extractor_owns    (searching),
        .ingest_enable     (ingest_enable),
        .ingest_address    (ingest_address),
        .ingest_write_data (ingest_write_data),
        .bank_enable       (bank_enable),
        .bank_write        (bank_write),
        .bank_address      (bank_address),
        .bank_write_data   (bank_write_data),
        .bank_read_data    (bank_read_data)
    );

    // the geometry comes from the stored coreset, everything else from the start copy
    candidate_extractor u_extractor (
        .clk             (clk),
        .rst_n           (clk_domain_rst_n),
        .scan_en         (scan_en),
        .start           (extractor_start),
        .done            (extractor_done),
        .candidate_total (candidate_total),
        .n_rb            (coreset_n_rb),
        .symbols         (coreset_symbols),
        .interleaved     (search_mapping[0]),
        .bundle_code     (search_mapping[2:1]),
        .rows_code       (search_mapping[4:3]),
        .n_shift         (search_mapping[13:5]),
        .coreset_id      (search_mapping[17:14]),
        .slot            (search_slot),
        .n_id            (search_n_id),
        .c_rnti          (search_c_rnti),
        .rnti            (search_rnti),
        .ss_config       (search_ss_config),
        .ss_sizes        (search_ss_sizes),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data),
        .cand_valid      (cand_valid),
        .cand_ready      (cand_ready),
        .cand_data       (cand_data),
        .cand_last       (cand_last)
    );

    candidate_dispatcher u_dispatcher (
        .clk           (clk),
        .rst_n         (clk_domain_rst_n),
        .scan_en       (scan_en),
        .cand_valid    (cand_valid),
        .cand_ready    (cand_ready),
        .cand_data     (cand_data),
        .cand_last     (cand_last),
        .decoder_ready (decoder_cand_ready),
        .slice_valid   (dispatch_valid),
        .slice_ready   (dispatch_ready),
        .slice_data    (dispatch_data),
        .slice_last    (dispatch_last)
    );

    // Candidate slices pass a beat every cycle. Result slices and the dci slice hold a single beat
    // and pass one every other cycle, which is ample for a result of at most four beats per decode.

    // decoder 0
    stream_slice #(
        .WIDTH (65)
    ) u_candidate_slice0 (
        .clk       (clk),
        .rst_n     (clk_domain_rst_n),
        .scan_en   (scan_en),
        .in_valid  (dispatch_valid[0]),
        .in_ready  (dispatch_ready[0]),
        .in_data   ({dispatch_last, dispatch_data}),
        .out_valid (decoder_cand_valid[0]),
        .out_ready (decoder_cand_ready[0]),
        .out_data  ({decoder_cand_last[0], decoder_cand_data[0]})
    );

    polar_list_decoder u_decoder0 (
        .clk        (clk),
        .rst_n      (clk_domain_rst_n),
        .cand_valid (decoder_cand_valid[0]),
        .cand_ready (decoder_cand_ready[0]),
        .cand_data  (decoder_cand_data[0]),
        .cand_last  (decoder_cand_last[0]),
        .res_valid  (decoder_res_valid[0]),
        .res_ready  (decoder_res_ready[0]),
        .res_data   (decoder_res_data[0]),
        .res_last   (decoder_res_last[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    stream_slice #(
        .WIDTH     (65),
        .FULL_RATE (1'b0)
    ) u_result_slice0 (
        .clk       (clk),
        .rst_n     (clk_domain_rst_n),
        .scan_en   (scan_en),
        .in_valid  (decoder_res_valid[0]),
        .in_ready  (decoder_res_ready[0]),
        .in_data   ({decoder_res_last[0], decoder_res_data[0]}),
        .out_valid (result_valid[0]),
        .out_ready (result_ready[0]),
        .out_data  ({result_last[0], result_data[0]})
    );

    // decoder 1
    stream_slice #(
        .WIDTH (65)
    ) u_candidate_slice1 (
        .clk       (clk),
        .rst_n     (clk_domain_rst_n),
        .scan_en   (scan_en),
        .in_valid  (dispatch_valid[1]),
        .in_ready  (dispatch_ready[1]),
        .in_data   ({dispatch_last, dispatch_data}),
        .out_valid (decoder_cand_valid[1]),
        .out_ready (decoder_cand_ready[1]),
        .out_data  ({decoder_cand_last[1], decoder_cand_data[1]})
    );

    polar_list_decoder u_decoder1 (
        .clk        (clk),
        .rst_n      (clk_domain_rst_n),
        .cand_valid (decoder_cand_valid[1]),
        .cand_ready (decoder_cand_ready[1]),
        .cand_data  (decoder_cand_data[1]),
        .cand_last  (decoder_cand_last[1]),
        .res_valid  (decoder_res_valid[1]),
        .res_ready  (decoder_res_ready[1]),
        .res_data   (decoder_res_data[1]),
        .res_last   (decoder_res_last[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    stream_slice #(
        .WIDTH     (65),
        .FULL_RATE (1'b0)
    ) u_result_slice1 (
        .clk       (clk),
        .rst_n     (clk_domain_rst_n),
        .scan_en   (scan_en),
        .in_valid  (decoder_res_valid[1]),
        .in_ready  (decoder_res_ready[1]),
        .in_data   ({decoder_res_last[1], decoder_res_data[1]}),
        .out_valid (result_valid[1]),
        .out_ready (result_ready[1]),
        .out_data  ({result_last[1], result_data[1]})
    );

    // decoder 2
    stream_slice #(
        .WIDTH (65)
    ) u_candidate_slice2 (
        .clk       (clk),
        .rst_n     (clk_domain_rst_n),
        .scan_en   (scan_en),
        .in_valid  (dispatch_valid[2]),
        .in_ready  (dispatch_ready[2]),
        .in_data   ({dispatch_last, dispatch_data}),
        .out_valid (decoder_cand_valid[2]),
        .out_ready (decoder_cand_ready[2]),
        .out_data  ({decoder_cand_last[2], decoder_cand_data[2]})
    );

    polar_list_decoder u_decoder2 (
        .clk        (clk),
        .rst_n      (clk_domain_rst_n),
        .cand_valid (decoder_cand_valid[2]),
        .cand_ready (decoder_cand_ready[2]),
        .cand_data  (decoder_cand_data[2]),
        .cand_last  (decoder_cand_last[2]),
        .res_valid  (decoder_res_valid[2]),
        .res_ready  (decoder_res_ready[2]),
        .res_data   (decoder_res_data[2]),
        .res_last   (decoder_res_last[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    stream_slice #(
        .WIDTH     (65),
        .FULL_RATE (1'b0)
    ) u_result_slice2 (
        .clk       (clk),
        .rst_n     (clk_domain_rst_n),
        .scan_en   (scan_en),
        .in_valid  (decoder_res_valid[2]),
        .in_ready  (decoder_res_ready[2]),
        .in_data   ({decoder_res_last[2], decoder_res_data[2]}),
        .out_valid (result_valid[2]),
        .out_ready (result_ready[2]),
        .out_data  ({result_last[2], result_data[2]})
    );

    // decoder 3
    stream_slice #(
        .WIDTH (65)
    ) u_candidate_slice3 (
        .clk       (clk),
        .rst_n     (clk_domain_rst_n),
        .scan_en   (scan_en),
        .in_valid  (dispatch_valid[3]),
        .in_ready  (dispatch_ready[3]),
        .in_data   ({dispatch_last, dispatch_data}),
        .out_valid (decoder_cand_valid[3]),
        .out_ready (decoder_cand_ready[3]),
        .out_data  ({decoder_cand_last[3], decoder_cand_data[3]})
    );

    polar_list_decoder u_decoder3 (
        .clk        (clk),
        .rst_n      (clk_domain_rst_n),
        .cand_valid (decoder_cand_valid[3]),
        .cand_ready (decoder_cand_ready[3]),
        .cand_data  (decoder_cand_data[3]),
        .cand_last  (decoder_cand_last[3]),
        .res_valid  (decoder_res_valid[3]),
        .res_ready  (decoder_res_ready[3]),
        .res_data   (decoder_res_data[3]),
        .res_last   (decoder_res_last[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    stream_slice #(
        .WIDTH     (65),
        .FULL_RATE (1'b0)
    ) u_result_slice3 (
        .clk       (clk),
        .rst_n     (clk_domain_rst_n),
        .scan_en   (scan_en),
        .in_valid  (decoder_res_valid[3]),
        .in_ready  (decoder_res_ready[3]),
        .in_data   ({decoder_res_last[3], decoder_res_data[3]}),
        .out_valid (result_valid[3]),
        .out_ready (result_ready[3]),
        .out_data  ({result_last[3], result_data[3]})
    );

    // results and dci output
    result_queue u_result_queue (
        .clk           (clk),
        .rst_n         (clk_domain_rst_n),
        .scan_en       (scan_en),
        .result_valid  (result_valid),
        .result_ready  (result_ready),
        .result_data   (result_data),
        .result_last   (result_last),
        .dci_valid     (queue_valid),
        .dci_ready     (queue_ready),
        .dci_data      (queue_data),
        .dci_last      (queue_last),
        .clear_counts  (clear_counts),
        .result_count  (result_count),
        .dci_count     (dci_count),
        .decode_max    (decode_max)
    );

    stream_slice #(
        .WIDTH     (65),
        .FULL_RATE (1'b0)
    ) u_dci_slice (
        .clk       (clk),
        .rst_n     (clk_domain_rst_n),
        .scan_en   (scan_en),
        .in_valid  (queue_valid),
        .in_ready  (queue_ready),
        .in_data   ({queue_last, queue_data}),
        .out_valid (dci_valid),
        .out_ready (dci_ready),
        .out_data  ({dci_last, dci_data})
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[19:16] = '0;

endmodule
