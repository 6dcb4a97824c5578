module pdcch_blind_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    input  logic        llr_valid,
    output logic        llr_ready,
    input  logic [63:0] llr_data,

    output logic        dci_valid,
    input  logic        dci_ready,
    output logic [63:0] dci_data,
    output logic        dci_last,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

endmodule
