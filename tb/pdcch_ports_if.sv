interface pdcch_ports_if;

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

  // each reset as sampled at the previous edge of its clock, so low at an edge in reset
  logic        clk_reset_sampled;
  logic        axi_reset_sampled;

  always @(posedge clk) begin
    clk_reset_sampled <= rst_n;
  end

  always @(posedge axi_clk) begin
    axi_reset_sampled <= axi_rst_n;
  end

endinterface
