module pdcch_blind_decoder_tb;
  import pdcch_tb_pkg::*;
  import pdcch_top_test_pkg::*;

  pdcch_ports_if ports ();

  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  pdcch_blind_decoder dut (
    .clk           (ports.clk),
    .rst_n         (ports.rst_n),
    .axi_clk       (ports.axi_clk),
    .axi_rst_n     (ports.axi_rst_n),
    .llr_valid     (ports.llr_valid),
    .llr_ready     (ports.llr_ready),
    .llr_data      (ports.llr_data),
    .dci_valid     (ports.dci_valid),
    .dci_ready     (ports.dci_ready),
    .dci_data      (ports.dci_data),
    .dci_last      (ports.dci_last),
    .s_axi_awvalid (ports.s_axi_awvalid),
    .s_axi_awready (ports.s_axi_awready),
    .s_axi_awaddr  (ports.s_axi_awaddr),
    .s_axi_wvalid  (ports.s_axi_wvalid),
    .s_axi_wready  (ports.s_axi_wready),
    .s_axi_wdata   (ports.s_axi_wdata),
    .s_axi_wstrb   (ports.s_axi_wstrb),
    .s_axi_bvalid  (ports.s_axi_bvalid),
    .s_axi_bready  (ports.s_axi_bready),
    .s_axi_bresp   (ports.s_axi_bresp),
    .s_axi_arvalid (ports.s_axi_arvalid),
    .s_axi_arready (ports.s_axi_arready),
    .s_axi_araddr  (ports.s_axi_araddr),
    .s_axi_rvalid  (ports.s_axi_rvalid),
    .s_axi_rready  (ports.s_axi_rready),
    .s_axi_rdata   (ports.s_axi_rdata),
    .s_axi_rresp   (ports.s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clk from the period given, axi_clk at half its rate with rising edges on those of clk
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    ports.clk = 0;
    ports.axi_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.299;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      ports.clk = 1;
      ports.axi_clk = !ports.axi_clk;
      #(high_ns);
      ports.clk = 0;
    end
  end

  // watchdog and the ingest rule in reset
  longint edges;
  longint watchdog_cycles;

  initial begin
    edges = 0;
    watchdog_cycles = 3_000_000;
  end

  always @(posedge ports.clk) begin
    edges <= edges + 1;
    if (edges > 1 && !ports.clk_reset_sampled && ports.llr_ready) begin
      error("llr_ready high in reset");
    end
    if (edges == watchdog_cycles) begin
      error($sformatf("watchdog expired after %0d cycles", edges));
      finish_bench();
    end
  end

  pdcch_top_test test;
  string         test_name;
  int            seed;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    scan_en = 0;
    scan_in = '0;
    ports.rst_n = 0;
    ports.axi_rst_n = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    test = new(ports);
    test.run(test_name);
    finish_bench();
  end

endmodule
