`timescale 1ns / 1ps

module partition_tb;

    logic        clk;
    logic        rst_n;

    logic        cand_valid;
    logic        cand_ready;
    logic [63:0] cand_data;
    logic        cand_last;

    logic        res_valid;
    logic        res_ready;
    logic [63:0] res_data;
    logic        res_last;

    logic        scan_en;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;

    polar_list_decoder dut (.*);

    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 300;

    // clock
    initial begin
        clk = 1'b0;
        forever begin
            #0.649;
            clk = 1'b1;
            #0.650;
            clk = 1'b0;
        end
    end

    // control outputs
    logic checking;
    logic in_reset;
    int   unknown_count;
    int   checked_cycles;

    wire [6:0] controls = {cand_ready, res_valid, res_last, scan_out};

    initial begin
        checking = 1'b0;
        in_reset = 1'b0;
        unknown_count = 0;
        checked_cycles = 0;
    end

    always @(negedge clk) begin
        if (in_reset && {cand_ready, res_valid} !== 2'b00) begin
            unknown_count++;
            $error("%t: cand_ready %b res_valid %b in reset, both must be 0", $time, cand_ready, res_valid);
        end
        if (checking) begin
            checked_cycles++;
            if ($isunknown(controls)) begin
                unknown_count++;
                $error("%t: unknown control output: cand_ready %b res_valid %b res_last %b scan_out %b",
                       $time, cand_ready, res_valid, res_last, scan_out);
            end
        end
    end

    task automatic clk_cycles(input int count);
        repeat (count) @(posedge clk);
        #0.1;
    endtask

    // stimulus
    int seed;
    int waited;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // inputs float for a few cycles after power-up
        clk_cycles(1 + ($urandom(seed) % 4));

        rst_n = 1'b0;
        cand_valid = 1'b0;
        cand_data = '0;
        cand_last = 1'b0;
        res_ready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;

        clk_cycles(2);
        in_reset = 1'b1;
        clk_cycles(RESET_CYCLES - 2);
        rst_n = 1'b1;
        clk_cycles(1);
        in_reset = 1'b0;
        checking = 1'b1;
        clk_cycles(IDLE_CYCLES);

        // first header beat of a candidate (N 128, K 36, E 108, one RNTI), with no beat after it
        @(negedge clk);
        cand_data = '0;
        cand_data[33:24] = 10'd128;
        cand_data[41:34] = 8'd36;
        cand_data[52:42] = 11'd108;
        cand_data[56:53] = 4'd1;
        cand_valid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (cand_ready !== 1'b1 && waited < 64);
        #0.1;
        cand_valid = 1'b0;
        cand_data = '0;
        if (waited >= 64) begin
            unknown_count++;
            $error("%t: cand_ready never rose", $time);
        end
        clk_cycles(IDLE_CYCLES);

        if (unknown_count == 0) begin
            $display("four-state partition: %0d cycles checked after reset, no unknown control output", checked_cycles);
        end else begin
            $error("four-state partition: %0d unknown samples in %0d cycles", unknown_count, checked_cycles);
        end
        $finish;
    end

endmodule
