module axi_lite_registers (
    input  logic             axi_clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             s_axi_awvalid,
    output logic             s_axi_awready,
    input  logic [11:0]      s_axi_awaddr,
    input  logic             s_axi_wvalid,
    output logic             s_axi_wready,
    input  logic [31:0]      s_axi_wdata,
    input  logic [3:0]       s_axi_wstrb,
    output logic             s_axi_bvalid,
    input  logic             s_axi_bready,
    output logic [1:0]       s_axi_bresp,
    input  logic             s_axi_arvalid,
    output logic             s_axi_arready,
    input  logic [11:0]      s_axi_araddr,
    output logic             s_axi_rvalid,
    input  logic             s_axi_rready,
    output logic [31:0]      s_axi_rdata,
    output logic [1:0]       s_axi_rresp,

    input  logic             clk_domain_rst_n,
    input  logic             busy,
    input  logic             coreset_ready,
    input  logic             done_toggle,
    input  logic [9:0]       stat_candidates,
    input  logic [9:0]       stat_dcis,
    input  logic [31:0]      stat_search_cycles,
    input  logic [11:0]      stat_decode_max,
    output logic             start_toggle,

    output logic [8:0]       n_rb,
    output logic [1:0]       symbols,
    output logic [1:0]       first_symbol,
    output logic [9:0]       symbol_words,
    output logic [17:0]      mapping,
    output logic [6:0]       slot,
    output logic [15:0]      n_id,
    output logic [15:0]      c_rnti,
    output logic [7:0][15:0] rnti,
    output logic [3:0][25:0] ss_config,
    output logic [3:0][15:0] ss_sizes
);

    localparam logic [31:0] ID_VALUE = 32'h5044_4344;
    localparam logic [1:0]  RESP_OKAY = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;

    // word addresses
    localparam logic [9:0] ADDRESS_ID = 10'h000;
    localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
    localparam logic [9:0] ADDRESS_STATUS = 10'h002;
    localparam logic [9:0] ADDRESS_GEOMETRY = 10'h004;
    localparam logic [9:0] ADDRESS_MAPPING = 10'h005;
    localparam logic [9:0] ADDRESS_SLOT = 10'h006;
    localparam logic [9:0] ADDRESS_SCRAMBLING = 10'h007;
    localparam logic [9:0] ADDRESS_C_RNTI = 10'h008;
    localparam logic [9:0] ADDRESS_RNTI_PAIR = 10'h00C;
    localparam logic [9:0] ADDRESS_SEARCH_SPACE = 10'h010;
    localparam logic [9:0] ADDRESS_STAT_CANDIDATES = 10'h020;
    localparam logic [9:0] ADDRESS_STAT_DCIS = 10'h021;
    localparam logic [9:0] ADDRESS_STAT_SEARCH_CYCLES = 10'h022;
    localparam logic [9:0] ADDRESS_STAT_DECODE_MAX = 10'h023;

    logic        write_ready;
    logic        write_response;
    logic        write_error;
    logic        read_ready;
    logic        read_response;
    logic        write_capture;
    logic        read_capture;
    logic        write_transfer;
    logic        read_transfer;
    logic        write_request_clk;
    logic [9:0]  write_word;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        read_request_clk;
    logic [9:0]  read_word;
    logic        start_request;
    logic        done_seen;
    logic        done_event;
    logic        search_busy;
    logic        done;
    logic        start_refused;
    logic        geometry_write;
    logic [12:0] geometry;
    logic [8:0]  written_n_rb;
    logic        words_clk;
    logic [31:0] status;
    logic [31:0] read_value;
    logic        read_clk;

    assign s_axi_awready = write_ready & rst_n;
    assign s_axi_wready = write_ready & rst_n;
    assign s_axi_bvalid = write_response & rst_n;
    assign s_axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;
    assign s_axi_arready = read_ready & rst_n;
    assign s_axi_rvalid = read_response & rst_n;
    assign s_axi_rresp = RESP_OKAY;

    assign write_capture = ~write_ready & s_axi_awvalid & s_axi_wvalid & (~write_response | s_axi_bready);
    assign read_capture = ~read_ready & s_axi_arvalid & (~read_response | s_axi_rready);
    assign write_transfer = s_axi_awvalid & s_axi_wvalid & s_axi_awready;
    assign read_transfer = s_axi_arvalid & s_axi_arready;

    // handshakes
    always_ff @(posedge axi_clk) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            write_response <= 1'b0;
            write_error <= 1'b0;
            read_ready <= 1'b0;
            read_response <= 1'b0;
        end else begin
            write_ready <= write_capture;
            read_ready <= read_capture;
            if (write_transfer) begin
                write_response <= 1'b1;
                write_error <= start_refused;
            end else if (s_axi_bready) begin
                write_response <= 1'b0;
            end
            if (read_transfer) begin
                read_response <= 1'b1;
            end else if (s_axi_rready) begin
                read_response <= 1'b0;
            end
        end
    end

    // request held from the cycle in which ready rises
    // The master keeps address and data stable until the transfer, so the registers are written
    // from flip-flops and the input paths end here.
    clock_gate u_write_request_gate (
        .clk       (axi_clk),
        .enable    (write_capture),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_request_clk)
    );

    always_ff @(posedge write_request_clk) begin
        write_word <= s_axi_awaddr[11:2];
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
    end

    clock_gate u_read_request_gate (
        .clk       (axi_clk),
        .enable    (read_capture),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_request_clk)
    );

    always_ff @(posedge read_request_clk) begin
        read_word <= s_axi_araddr[11:2];
    end

    // start command to clk
    assign start_request = write_transfer & (write_word == ADDRESS_CONTROL) & write_strobe[0] & write_data[0];
    assign start_refused = start_request & (search_busy | ~clk_domain_rst_n);

    always_ff @(posedge axi_clk) begin
        if (!rst_n) begin
            start_toggle <= 1'b0;
        end else if (start_request & ~start_refused) begin
            start_toggle <= ~start_toggle;
        end
    end

    // done event from clk
    // The receiver follows the sender in every cycle and acts only while both domains are out
    // of reset, as the start command does in the other direction.
    always_ff @(posedge axi_clk) begin
        done_seen <= done_toggle;
    end

    assign done_event = (done_toggle ^ done_seen) & rst_n & clk_domain_rst_n;

    // BUSY holds until the done event has set DONE, so that no read sees both low at the end
    // of a search and no START is taken before the old search's event has arrived
    assign search_busy = busy | (done_toggle ^ done_seen);

    always_ff @(posedge axi_clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else if (start_request & ~start_refused) begin
            done <= 1'b0;
        end else if (done_event) begin
            done <= 1'b1;
        end
    end

    // configuration registers
    assign geometry_write = write_transfer & (write_word == ADDRESS_GEOMETRY);

    register_field #(
        .WIDTH (13)
    ) u_geometry (
        .clk     (axi_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (geometry_write),
        .data    (write_data[12:0]),
        .strobe  (write_strobe[1:0]),
        .value   (geometry)
    );

    assign n_rb = geometry[8:0];
    assign symbols = geometry[10:9];
    assign first_symbol = geometry[12:11];

    // words per symbol
    // ceil(1.8 N_RB) is kept beside the geometry, so that the ingest needs no multiplier on its
    // opener path. N_RB + floor(3277 (N_RB + 1) / 4096) is exact for every 9-bit N_RB.
    assign written_n_rb = {write_strobe[1] ? write_data[8] : geometry[8], write_strobe[0] ? write_data[7:0] : geometry[7:0]};

    clock_gate u_words_gate (
        .clk       (axi_clk),
        .enable    (geometry_write),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (words_clk)
    );

    always_ff @(posedge words_clk) begin
        if (!rst_n) begin
            symbol_words <= '0;
        end else begin
            symbol_words <= 10'(written_n_rb) + 10'((22'(written_n_rb + 10'd1) * 22'd3277) >> 12);
        end
    end

    register_field #(
        .WIDTH (18)
    ) u_mapping (
        .clk     (axi_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_transfer & (write_word == ADDRESS_MAPPING)),
        .data    (write_data[17:0]),
        .strobe  (write_strobe[2:0]),
        .value   (mapping)
    );

    register_field #(
        .WIDTH (7)
    ) u_slot (
        .clk     (axi_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_transfer & (write_word == ADDRESS_SLOT)),
        .data    (write_data[6:0]),
        .strobe  (write_strobe[0]),
        .value   (slot)
    );

    register_field #(
        .WIDTH (16)
    ) u_scrambling (
        .clk     (axi_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_transfer & (write_word == ADDRESS_SCRAMBLING)),
        .data    (write_data[15:0]),
        .strobe  (write_strobe[1:0]),
        .value   (n_id)
    );

    register_field #(
        .WIDTH (16)
    ) u_c_rnti (
        .clk     (axi_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_transfer & (write_word == ADDRESS_C_RNTI)),
        .data    (write_data[15:0]),
        .strobe  (write_strobe[1:0]),
        .value   (c_rnti)
    );

    for (genvar i = 0; i < 4; i++) begin : g_rnti_pair
        register_field #(
            .WIDTH (32)
        ) u_rnti_pair (
            .clk     (axi_clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .write   (write_transfer & (write_word == ADDRESS_RNTI_PAIR + 10'(i))),
            .data    (write_data),
            .strobe  (write_strobe),
            .value   ({rnti[2*i+1], rnti[2*i]})
        );
    end

    for (genvar s = 0; s < 4; s++) begin : g_search_space
        register_field #(
            .WIDTH (26)
        ) u_ss_config (
            .clk     (axi_clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .write   (write_transfer & (write_word == ADDRESS_SEARCH_SPACE + 10'(4 * s))),
            .data    (write_data[25:0]),
            .strobe  (write_strobe),
            .value   (ss_config[s])
        );

        register_field #(
            .WIDTH (16)
        ) u_ss_sizes (
            .clk     (axi_clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .write   (write_transfer & (write_word == ADDRESS_SEARCH_SPACE + 10'(4 * s + 1))),
            .data    (write_data[15:0]),
            .strobe  (write_strobe[1:0]),
            .value   (ss_sizes[s])
        );
    end

    // read data
    // BUSY, CORESET_READY and STAT_* are clk registers, read directly because the clocks share
    // their edges
    assign status = {29'd0, done, coreset_ready & clk_domain_rst_n, search_busy & clk_domain_rst_n};

    always_comb begin
        read_value = '0;
        case (read_word)
            ADDRESS_ID: read_value = ID_VALUE;
            ADDRESS_STATUS: read_value = status;
            ADDRESS_GEOMETRY: read_value = 32'(geometry);
            ADDRESS_MAPPING: read_value = 32'(mapping);
            ADDRESS_SLOT: read_value = 32'(slot);
            ADDRESS_SCRAMBLING: read_value = 32'(n_id);
            ADDRESS_C_RNTI: read_value = 32'(c_rnti);
            ADDRESS_RNTI_PAIR: read_value = {rnti[1], rnti[0]};
            ADDRESS_RNTI_PAIR + 10'd1: read_value = {rnti[3], rnti[2]};
            ADDRESS_RNTI_PAIR + 10'd2: read_value = {rnti[5], rnti[4]};
            ADDRESS_RNTI_PAIR + 10'd3: read_value = {rnti[7], rnti[6]};
            ADDRESS_SEARCH_SPACE: read_value = 32'(ss_config[0]);
            ADDRESS_SEARCH_SPACE + 10'd1: read_value = 32'(ss_sizes[0]);
            ADDRESS_SEARCH_SPACE + 10'd4: read_value = 32'(ss_config[1]);
            ADDRESS_SEARCH_SPACE + 10'd5: read_value = 32'(ss_sizes[1]);
            ADDRESS_SEARCH_SPACE + 10'd8: read_value = 32'(ss_config[2]);
            ADDRESS_SEARCH_SPACE + 10'd9: read_value = 32'(ss_sizes[2]);
            ADDRESS_SEARCH_SPACE + 10'd12: read_value = 32'(ss_config[3]);
            ADDRESS_SEARCH_SPACE + 10'd13: read_value = 32'(ss_sizes[3]);
            ADDRESS_STAT_CANDIDATES: read_value = 32'(stat_candidates) & {32{clk_domain_rst_n}};
            ADDRESS_STAT_DCIS: read_value = 32'(stat_dcis) & {32{clk_domain_rst_n}};
            ADDRESS_STAT_SEARCH_CYCLES: read_value = stat_search_cycles & {32{clk_domain_rst_n}};
            ADDRESS_STAT_DECODE_MAX: read_value = 32'(stat_decode_max) & {32{clk_domain_rst_n}};
            default: read_value = '0;
        endcase
    end

    clock_gate u_read_gate (
        .clk       (axi_clk),
        .enable    (read_transfer),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            s_axi_rdata <= '0;
        end else begin
            s_axi_rdata <= read_value;
        end
    end

endmodule
