module register_field #(
    parameter int WIDTH = 32,
    parameter int BYTES = (WIDTH + 7) / 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             write,
    input  logic [WIDTH-1:0] data,
    input  logic [BYTES-1:0] strobe,
    output logic [WIDTH-1:0] value
);

    logic field_clk;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
        if (!rst_n) begin
            value <= '0;
        end else begin
            for (int i = 0; i < WIDTH; i++) begin
                if (strobe[i / 8]) begin
                    value[i] <= data[i];
                end
            end
        end
    end

endmodule
