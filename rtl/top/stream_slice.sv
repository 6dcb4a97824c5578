module stream_slice #(
    parameter int WIDTH = 65,
    parameter bit FULL_RATE = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             main_valid;
    logic [WIDTH-1:0] main_data;
    logic             accept;
    logic             main_load;
    logic             main_clk;

    assign out_valid = main_valid & rst_n;
    assign out_data = main_data;
    assign accept = in_valid & in_ready;

    clock_gate u_main_gate (
        .clk       (clk),
        .enable    (main_load),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
    );

    if (FULL_RATE) begin : g_skid
        logic             skid_valid;
        logic [WIDTH-1:0] skid_data;
        logic             main_free;
        logic             skid_load;
        logic             skid_clk;

        // a second register takes the beat that arrives while the output stalls
        assign in_ready = ~skid_valid & rst_n;
        assign main_free = ~main_valid | out_ready;
        assign main_load = main_free & (skid_valid | accept);
        assign skid_load = ~main_free & accept;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                main_valid <= 1'b0;
                skid_valid <= 1'b0;
            end else if (main_free) begin
                main_valid <= skid_valid | accept;
                skid_valid <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
            end
        end

        always_ff @(posedge main_clk) begin
            main_data <= skid_valid ? skid_data : in_data;
        end

        clock_gate u_skid_gate (
            .clk       (clk),
            .enable    (skid_load),
            .in_reset  (~rst_n),
            .scan_en   (scan_en),
            .gated_clk (skid_clk)
        );

        always_ff @(posedge skid_clk) begin
            skid_data <= in_data;
        end
    end else begin : g_single
        // one register, so a beat can enter only every other cycle
        assign in_ready = ~main_valid & rst_n;
        assign main_load = accept;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                main_valid <= 1'b0;
            end else if (accept) begin
                main_valid <= 1'b1;
            end else if (out_ready) begin
                main_valid <= 1'b0;
            end
        end

        always_ff @(posedge main_clk) begin
            main_data <= in_data;
        end
    end

endmodule
