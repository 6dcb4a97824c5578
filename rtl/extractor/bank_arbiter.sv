module bank_arbiter (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              recovery_write_request,
    input  logic [2:0]        recovery_write_bank,
    input  logic              finish_write_request,
    input  logic [2:0]        finish_write_bank,
    input  logic [7:0]        write_row,
    input  logic [63:0]       write_data,

    input  logic              recovery_request,
    input  logic [2:0]        recovery_bank,
    input  logic [7:0]        recovery_row,

    input  logic              finish_request,
    input  logic [2:0]        finish_bank,
    input  logic [7:0]        finish_row,
    output logic              finish_grant,

    input  logic              fetch_request,
    input  logic [2:0]        fetch_bank,
    input  logic [7:0]        fetch_row,
    output logic              fetch_grant,

    input  logic              stream_request,
    input  logic [2:0]        stream_bank,
    input  logic [7:0]        stream_row,
    output logic              stream_grant,

    output logic [7:0]        bank_enable,
    output logic [7:0]        bank_write,
    output logic [7:0][7:0]   bank_address,
    output logic [7:0][63:0]  bank_write_data
);

    logic [7:0]  recovery_write_select;
    logic [7:0]  finish_write_select;
    logic [7:0]  write_select;
    logic [7:0]  recovery_select;
    logic [7:0]  finish_select;
    logic [7:0]  fetch_select;
    logic [7:0]  stream_select;
    logic [7:0]  taken;
    logic [63:0] data;
    logic        data_gated_clk;

    // Fixed priority, from writes and the recovery read down to the stream read. The recovery
    // reads only while it writes alone, and never on the bank that it writes. The CORESET read
    // never meets the deinterleaver, so it yields to the recovery alone.
    assign recovery_write_select = recovery_write_request ? 8'd1 << recovery_write_bank : 8'd0;
    assign finish_write_select = finish_write_request ? 8'd1 << finish_write_bank : 8'd0;
    assign write_select = recovery_write_select | finish_write_select;
    assign recovery_select = recovery_request ? 8'd1 << recovery_bank : 8'd0;
    assign fetch_grant = fetch_request && !recovery_write_select[fetch_bank] && !recovery_select[fetch_bank];
    assign fetch_select = fetch_grant ? 8'd1 << fetch_bank : 8'd0;
    assign finish_grant = finish_request && !write_select[finish_bank];
    assign finish_select = finish_grant ? 8'd1 << finish_bank : 8'd0;
    assign taken = write_select | recovery_select | fetch_select | finish_select;
    assign stream_grant = stream_request && !taken[stream_bank];
    assign stream_select = stream_grant ? 8'd1 << stream_bank : 8'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write <= '0;
        end else begin
            bank_enable <= taken | stream_select;
            bank_write <= write_select;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
            if (write_select[b]) begin
                bank_address[b] <= write_row;
            end else if (recovery_select[b]) begin
                bank_address[b] <= recovery_row;
            end else if (fetch_select[b]) begin
                bank_address[b] <= fetch_row;
            end else if (finish_select[b]) begin
                bank_address[b] <= finish_row;
            end else begin
                bank_address[b] <= stream_row;
            end
        end
    end

    // one writer at a time, so every bank shares the write data register
    clock_gate u_gate (
        .clk       (clk),
        .enable    (recovery_write_request || finish_write_request),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (data_gated_clk)
    );

    always_ff @(posedge data_gated_clk) begin
        data <= write_data;
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bank_write_data[b] = data;
        end
    end

endmodule
