module result_queue (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       result_valid,
    output logic [3:0]       result_ready,
    input  logic [3:0][63:0] result_data,
    input  logic [3:0]       result_last,

    output logic             dci_valid,
    input  logic             dci_ready,
    output logic [63:0]      dci_data,
    output logic             dci_last,

    input  logic             clear_counts,
    output logic [9:0]       result_count,
    output logic [9:0]       dci_count,
    output logic [11:0]      decode_max
);

    localparam int DEPTH = 4;

    logic                   locked;
    logic [1:0]             source;
    logic [1:0]             pointer;
    logic [1:0]             grant;
    logic                   grant_valid;
    logic                   header_next;
    logic                   passing;
    logic                   beat_valid;
    logic [63:0]            beat_data;
    logic                   beat_last;
    logic                   take;
    logic                   pass;
    logic [11:0]            decode_cycles;
    logic [63:0]            dci_header;
    logic                   fifo_write;
    logic [64:0]            fifo_input;
    logic [2:0]             write_pointer;
    logic [2:0]             read_pointer;
    logic                   fifo_full;
    logic                   fifo_empty;
    logic [DEPTH-1:0][64:0] fifo_entry;
    logic                   count_enable;
    logic                   count_clk;

    // round-robin choice of a waiting result
    always_comb begin
        grant = pointer;
        grant_valid = 1'b0;
        for (int k = 3; k >= 0; k--) begin
            if (result_valid[2'(pointer + 2'(k))]) begin
                grant = 2'(pointer + 2'(k));
                grant_valid = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked <= 1'b0;
            source <= '0;
            pointer <= '0;
            header_next <= 1'b1;
            passing <= 1'b0;
        end else if (!locked) begin
            if (grant_valid) begin
                locked <= 1'b1;
                source <= grant;
                pointer <= grant + 2'd1;
            end
        end else if (take) begin
            header_next <= beat_last;
            if (header_next) begin
                passing <= pass;
            end
            if (beat_last) begin
                locked <= 1'b0;
            end
        end
    end

    // whole results from one decoder at a time
    always_comb begin
        for (int d = 0; d < 4; d++) begin
            result_ready[d] = locked & (source == 2'(d)) & ~fifo_full;
        end
    end

    assign beat_valid = locked & result_valid[source];
    assign beat_data = result_data[source];
    assign beat_last = result_last[source];
    assign take = beat_valid & ~fifo_full;

    // result header to dci header
    assign pass = beat_data[24];
    assign decode_cycles = beat_data[63:52];
    assign dci_header = {11'd0, source, beat_data[51:44], beat_data[27:25], beat_data[43:28], beat_data[23:0]};

    // failed results are dropped
    assign fifo_write = take & (header_next ? pass : passing);
    assign fifo_input = header_next ? {beat_last, dci_header} : {beat_last, beat_data};

    // result counts of the search
    assign count_enable = clear_counts | (take & (header_next | beat_last));

    clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_enable),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (!rst_n || clear_counts) begin
            result_count <= '0;
            dci_count <= '0;
            decode_max <= '0;
        end else begin
            if (beat_last) begin
                result_count <= result_count + 10'd1;
            end
            if (header_next & pass) begin
                dci_count <= dci_count + 10'd1;
            end
            if (header_next & (decode_cycles > decode_max)) begin
                decode_max <= decode_cycles;
            end
        end
    end

    // output fifo
    assign fifo_full = (write_pointer[1:0] == read_pointer[1:0]) & (write_pointer[2] != read_pointer[2]);
    assign fifo_empty = write_pointer == read_pointer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (fifo_write) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (dci_valid & dci_ready) begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [64:0] entry;

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (fifo_write & (write_pointer[1:0] == 2'(i))),
            .in_reset  (~rst_n),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= fifo_input;
        end

        assign fifo_entry[i] = entry;
    end

    assign dci_valid = ~fifo_empty;
    assign {dci_last, dci_data} = fifo_entry[read_pointer[1:0]];

endmodule
