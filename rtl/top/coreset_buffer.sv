module coreset_buffer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             extractor_owns,

    input  logic [7:0]       ingest_enable,
    input  logic [7:0]       ingest_address,
    input  logic [63:0]      ingest_write_data,

    input  logic [7:0]       bank_enable,
    input  logic [7:0]       bank_write,
    input  logic [7:0][7:0]  bank_address,
    input  logic [7:0][63:0] bank_write_data,
    output logic [7:0][63:0] bank_read_data
);

    logic [7:0] read_pending;

    // the ingest only writes, the extractor reads and writes its scratch words
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= '0;
        end else begin
            read_pending <= {8{extractor_owns}} & bank_enable & ~bank_write;
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic        macro_enable;
        logic        macro_write;
        logic [7:0]  macro_address;
        logic [63:0] macro_write_data;
        logic [63:0] macro_read_data;
        logic        output_clk;
        logic [63:0] read_data;

        assign macro_enable = extractor_owns ? bank_enable[b] : ingest_enable[b];
        assign macro_write = extractor_owns ? bank_write[b] : 1'b1;
        assign macro_address = extractor_owns ? bank_address[b] : ingest_address;
        assign macro_write_data = extractor_owns ? bank_write_data[b] : ingest_write_data;

        sram_256x64 u_bank (
            .clk        (clk),
            .enable     (macro_enable),
            .write      (macro_write),
            .address    (macro_address),
            .write_data (macro_write_data),
            .read_data  (macro_read_data)
        );

        // macro output register
        clock_gate u_output_gate (
            .clk       (clk),
            .enable    (read_pending[b]),
            .in_reset  (~rst_n),
            .scan_en   (scan_en),
            .gated_clk (output_clk)
        );

        always_ff @(posedge output_clk) begin
            read_data <= macro_read_data;
        end

        assign bank_read_data[b] = read_data;
    end

endmodule
