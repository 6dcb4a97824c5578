`timescale 1ns / 1ps

module top_tb;

    logic        clk;
    logic        rst_n;
    logic        axi_clk;
    logic        axi_rst_n;

    logic        llr_valid;
    logic        llr_ready;
    logic [63:0] llr_data;

    logic        dci_valid;
    logic        dci_ready;
    logic [63:0] dci_data;
    logic        dci_last;

    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    logic        scan_en;
    logic [19:0] scan_in;
    logic [19:0] scan_out;

    pdcch_blind_decoder dut (.*);

    // 8 clk cycles of rst_n span exactly 4 axi_clk cycles of axi_rst_n
    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 300;

    // clocks
    // axi_clk toggles in the same statement group as the rising edge of clk, so that both
    // domains see their common edge in one time step
    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #0.649;
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #0.650;
            clk = 1'b0;
        end
    end

    // control outputs
    logic checking;
    logic in_reset;
    int   unknown_count;
    int   checked_cycles;

    wire [9:0] handshakes = {llr_ready, dci_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                             s_axi_arready, s_axi_rvalid, 3'b000};
    wire [25:0] controls = {llr_ready, dci_valid, dci_last, s_axi_awready, s_axi_wready,
                            s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_bresp, s_axi_rresp,
                            scan_out};

    initial begin
        checking = 1'b0;
        in_reset = 1'b0;
        unknown_count = 0;
        checked_cycles = 0;
    end

    // sampled in the middle of every clk cycle, away from both clock edges
    always @(negedge clk) begin
        if (in_reset && handshakes !== '0) begin
            unknown_count++;
            $error("%t: handshake outputs %b in reset, all must be 0", $time, handshakes);
        end
        if (checking) begin
            checked_cycles++;
            if ($isunknown(controls)) begin
                unknown_count++;
                $error("%t: unknown control output: llr_ready %b dci_valid %b dci_last %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b",
                       $time, llr_ready, dci_valid, dci_last, s_axi_awready, s_axi_wready,
                       s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
                       scan_out);
            end
            if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
                unknown_count++;
                $error("%t: unknown read data %h", $time, s_axi_rdata);
            end
        end
    end

    task automatic clk_cycles(input int count);
        repeat (count) @(posedge clk);
        #0.1;
    endtask

    task automatic axi_cycles(input int count);
        repeat (count) @(posedge axi_clk);
        #0.1;
    endtask

    // stimulus
    int seed;
    int lead_cycles;
    int waited;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // inputs float for a few cycles after power-up
        lead_cycles = 1 + ($urandom(seed) % 4);
        clk_cycles(lead_cycles);

        // idle inputs and both resets, aligned to an axi_clk edge
        axi_cycles(1);
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        llr_valid = 1'b0;
        llr_data = '0;
        dci_ready = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = '0;
        s_axi_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;

        // each domain is in reset from the edge after its reset is first sampled low
        clk_cycles(2);
        in_reset = 1'b1;
        clk_cycles(RESET_CYCLES - 2);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        clk_cycles(1);
        in_reset = 1'b0;
        checking = 1'b1;
        clk_cycles(IDLE_CYCLES);

        // one read of ID
        @(negedge axi_clk);
        s_axi_araddr = 12'h000;
        s_axi_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge axi_clk);
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < 16);
        #0.1;
        s_axi_arvalid = 1'b0;
        if (waited >= 16) begin
            unknown_count++;
            $error("%t: s_axi_arready never rose", $time);
        end
        clk_cycles(IDLE_CYCLES);

        // one CORESET opener beat
        @(negedge clk);
        llr_data = {4'hf, 60'd0};
        llr_valid = 1'b1;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (llr_ready !== 1'b1 && waited < 16);
        #0.1;
        llr_valid = 1'b0;
        llr_data = '0;
        if (waited >= 16) begin
            unknown_count++;
            $error("%t: llr_ready never rose", $time);
        end
        clk_cycles(IDLE_CYCLES);

        if (unknown_count == 0) begin
            $display("four-state top: %0d cycles checked after reset, no unknown control output", checked_cycles);
        end else begin
            $error("four-state top: %0d unknown samples in %0d cycles", unknown_count, checked_cycles);
        end
        $finish;
    end

endmodule
