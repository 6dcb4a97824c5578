module bundle_walker (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,

    input  logic [1:0]  symbols,
    input  logic [9:0]  words_per_symbol,
    input  logic [9:0]  columns,
    input  logic [8:0]  shift,
    input  logic [9:0]  wrap_point,
    input  logic [2:0]  rows,
    input  logic [2:0]  blocks_per_bundle,
    input  logic [9:0]  low_column,
    input  logic [2:0]  low_row,
    input  logic [9:0]  high_column,
    input  logic [2:0]  high_row,

    output logic        segment_valid,
    input  logic        segment_ready,
    output logic [10:0] segment_word,
    output logic [2:0]  segment_lane,
    output logic [11:0] segment_elements,
    output logic        busy
);

    logic        walking;
    logic        advance;
    logic [1:0]  symbol;
    logic        second_phase;
    logic [2:0]  row;
    logic [12:0] row_base;
    logic        last_slot;

    logic [10:0] low_bound;
    logic [10:0] high_bound;

    logic        range_valid;
    logic        range_wrapped;
    logic [12:0] range_first;
    logic [12:0] range_last;
    logic [1:0]  range_symbol;

    logic [12:0] clipped_first;
    logic [12:0] clipped_last;
    logic        span_valid;
    logic [12:0] span_first;
    logic [5:0]  span_count;
    logic [1:0]  span_symbol;

    logic [5:0]  bundle_elements;
    logic [13:0] first_elements;
    logic [11:0] count_elements;
    logic        element_valid;
    logic [13:0] element_first;
    logic [11:0] element_count;
    logic [1:0]  element_symbol;

    logic        scale_valid;
    logic [15:0] scale_triple;
    logic [13:0] scale_first;
    logic [11:0] scale_count;
    logic [1:0]  scale_symbol;
    logic [27:0] scaled;
    logic        stage_gated_clk;
    logic        divide_valid;
    logic [2:0]  divide_first;
    logic [10:0] divide_quotient;
    logic [11:0] divide_count;
    logic [1:0]  divide_symbol;
    logic [2:0]  quotient_times_five;
    logic [10:0] symbol_base;

    // The pipeline moves only while its output is empty, so its enable never waits on the reader.
    assign advance = !segment_valid;
    assign last_slot = symbol == symbols - 2'd1 && second_phase && row == rows - 3'd1;

    // slot order by symbol, wrapped part first, row
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walking <= 1'b0;
        end else if (start) begin
            walking <= symbols != 0;
        end else if (walking && advance && last_slot) begin
            walking <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            symbol <= '0;
            second_phase <= 1'b0;
            row <= '0;
            row_base <= '0;
        end else if (walking && advance) begin
            if (row != rows - 3'd1) begin
                row <= row + 3'd1;
                row_base <= row_base + {3'b0, columns};
            end else begin
                row <= '0;
                row_base <= '0;
                second_phase <= !second_phase;
                if (second_phase) begin
                    symbol <= symbol + 2'd1;
                end
            end
        end
    end

    // column range of the row, as an interval of the interleaver output
    assign low_bound = {1'b0, low_column} + {10'b0, row < low_row};
    assign high_bound = {1'b0, high_column} - {10'b0, row > high_row};

    // split at the point where the shift wraps to bundle 0
    always_comb begin
        if (range_wrapped) begin
            clipped_first = range_first > {3'b0, wrap_point} ? range_first : {3'b0, wrap_point};
            clipped_last = range_last;
        end else begin
            clipped_first = range_first;
            clipped_last = range_last < {3'b0, wrap_point} ? range_last : {3'b0, wrap_point} - 13'd1;
        end
    end

    // resource elements, nine per resource block
    assign bundle_elements = {blocks_per_bundle, 3'b0} + {3'b0, blocks_per_bundle};
    assign first_elements = 14'({1'b0, span_first} * {8'b0, bundle_elements});
    assign count_elements = {6'b0, span_count} * {6'b0, bundle_elements};

    // Five resource elements a word. Below 16384, x / 5 is (3277 x) >> 14, and 3277 x is
    // 1092 (3 x) + x.
    assign scaled = {2'b0, scale_triple, 10'b0} + {6'b0, scale_triple, 6'b0} + {10'b0, scale_triple, 2'b0}
        + {14'b0, scale_first};

    assign quotient_times_five = {divide_quotient[0], 2'b0} + divide_quotient[2:0];
    assign symbol_base = (divide_symbol[0] ? {1'b0, words_per_symbol} : 11'd0)
        + (divide_symbol[1] ? {words_per_symbol, 1'b0} : 11'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            range_valid <= 1'b0;
            span_valid <= 1'b0;
            element_valid <= 1'b0;
            scale_valid <= 1'b0;
            divide_valid <= 1'b0;
            segment_valid <= 1'b0;
        end else if (advance) begin
            range_valid <= walking && !high_bound[10] && low_bound <= high_bound;
            span_valid <= range_valid && clipped_first <= clipped_last && blocks_per_bundle != 0;
            element_valid <= span_valid;
            scale_valid <= element_valid;
            divide_valid <= scale_valid;
            segment_valid <= divide_valid;
        end else if (segment_ready) begin
            segment_valid <= 1'b0;
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (advance),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (stage_gated_clk)
    );

    always_ff @(posedge stage_gated_clk) begin
        range_wrapped <= !second_phase;
        range_first <= row_base + {2'b0, low_bound};
        range_last <= row_base + {2'b0, high_bound};
        range_symbol <= symbol;

        span_first <= range_wrapped ? clipped_first - {3'b0, wrap_point} : clipped_first + {4'b0, shift};
        span_count <= 6'(clipped_last - clipped_first + 13'd1);
        span_symbol <= range_symbol;

        element_first <= first_elements;
        element_count <= count_elements;
        element_symbol <= span_symbol;

        scale_triple <= {1'b0, element_first, 1'b0} + {2'b0, element_first};
        scale_first <= element_first;
        scale_count <= element_count;
        scale_symbol <= element_symbol;

        divide_first <= scale_first[2:0];
        divide_quotient <= 11'(scaled >> 14);
        divide_count <= scale_count;
        divide_symbol <= scale_symbol;

        segment_word <= symbol_base + divide_quotient;
        segment_lane <= 3'(divide_first - quotient_times_five);
        segment_elements <= divide_count;
    end

    assign busy = walking || range_valid || span_valid || element_valid || scale_valid || divide_valid
        || segment_valid;

endmodule
