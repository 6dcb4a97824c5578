module llr_ingest (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        llr_valid,
    output logic        llr_ready,
    input  logic [63:0] llr_data,

    input  logic [8:0]  geometry_n_rb,
    input  logic [1:0]  geometry_symbols,
    input  logic [1:0]  geometry_first,
    input  logic [9:0]  geometry_words,

    input  logic        release_coreset,
    output logic        coreset_complete,
    output logic [8:0]  n_rb,
    output logic [1:0]  symbols,

    output logic [7:0]  write_enable,
    output logic [7:0]  write_address,
    output logic [63:0] write_data
);

    localparam logic [3:0] OPENER_CODE = 4'd15;

    logic             receiving;
    logic             complete;
    logic [1:0]       first_symbol;
    logic             geometry_clk;
    logic             accept;
    logic [3:0]       symbol_code;
    logic             opener;
    logic             geometry_legal;
    logic [2:0]       hit;
    logic [2:0]       store;
    logic [2:0]       symbol_full;
    logic [2:0]       symbol_done;
    logic             store_any;
    logic             finishing;
    logic [10:0]      word;
    logic [2:0][9:0]  remaining;
    logic [2:0][10:0] next_word;
    logic             request_clk;

    assign llr_ready = ~complete & rst_n;
    assign coreset_complete = complete;

    // beat decode
    assign accept = llr_valid & llr_ready;
    assign symbol_code = llr_data[63:60];
    assign opener = accept & (symbol_code == OPENER_CODE);

    // an opener with an illegal geometry stores nothing, and the beats after it are dropped
    assign geometry_legal = (geometry_symbols != 2'd0) & (geometry_n_rb >= 9'd6) & (geometry_n_rb <= 9'd275);

    always_comb begin
        word = '0;
        for (int s = 0; s < 3; s++) begin
            hit[s] = accept & receiving & (symbol_code == 4'(first_symbol) + 4'(s));
            symbol_full[s] = remaining[s] == '0;
            store[s] = hit[s] & ~symbol_full[s];
            symbol_done[s] = symbol_full[s] | (store[s] & (remaining[s] == 10'd1));
            if (store[s]) begin
                word = next_word[s];
            end
        end
    end

    assign store_any = |store;
    assign finishing = receiving & (&symbol_done);

    // coreset state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            complete <= 1'b0;
        end else if (opener) begin
            receiving <= geometry_legal;
        end else if (finishing) begin
            receiving <= 1'b0;
            complete <= 1'b1;
        end else if (release_coreset) begin
            complete <= 1'b0;
        end
    end

    // geometry copy at the opener
    clock_gate u_geometry_gate (
        .clk       (clk),
        .enable    (opener),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (geometry_clk)
    );

    always_ff @(posedge geometry_clk) begin
        n_rb <= geometry_n_rb;
        symbols <= geometry_symbols;
        first_symbol <= geometry_first;
    end

    // per-symbol word counters
    for (genvar s = 0; s < 3; s++) begin : g_symbol
        logic        symbol_clk;
        logic [9:0]  symbol_remaining;
        logic [10:0] symbol_next_word;

        clock_gate u_symbol_gate (
            .clk       (clk),
            .enable    (opener | store[s]),
            .in_reset  (~rst_n),
            .scan_en   (scan_en),
            .gated_clk (symbol_clk)
        );

        always_ff @(posedge symbol_clk) begin
            if (opener) begin
                symbol_remaining <= (2'(s) < geometry_symbols) ? geometry_words : 10'd0;
                symbol_next_word <= 11'(s) * 11'(geometry_words);
            end else begin
                symbol_remaining <= symbol_remaining - 10'd1;
                symbol_next_word <= symbol_next_word + 11'd1;
            end
        end

        assign remaining[s] = symbol_remaining;
        assign next_word[s] = symbol_next_word;
    end

    // bank write request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else begin
            write_enable <= 8'(store_any) << word[2:0];
        end
    end

    clock_gate u_request_gate (
        .clk       (clk),
        .enable    (store_any),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        write_address <= word[10:3];
        write_data <= llr_data;
    end

endmodule
