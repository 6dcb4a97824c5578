module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic in_reset,
    input  logic scan_en,
    output logic gated_clk
);

    // the gate stays open during reset so that every register behind it takes its reset value
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable | in_reset),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
