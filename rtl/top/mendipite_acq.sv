module mendipite_acq (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        sample_clk,
  input  logic        sample_rst_n,

  // RF front end, sample_clk domain
  input  logic [1:0]  sample_data,

  // AXI4-Lite slave, axi_aclk domain
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // interrupt, clk domain
  output logic        irq,

  // candidate link to the tracking channels, clk domain
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [47:0] cand_data,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
