// Reset synchronizers of the core and AXI domains, and the tiles' reset pipeline
module acq_reset_control (
  input  logic       clk,
  input  logic       axi_aclk,
  input  logic       rst_n,
  input  logic       axi_aresetn,
  input  logic       scan_mode,
  output logic       core_rst_n,
  output logic       axi_rst_n,
  output logic       axi_core_rst_n,
  output logic [3:0] tile_rst_n
);

  logic [1:0] tile_stage;

  // Core and AXI domains
  acq_reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  acq_reset_sync u_axi_sync (
    .clk         (axi_aclk),
    .reset_in_n  (axi_aresetn),
    .scan_mode   (scan_mode),
    .reset_out_n (axi_rst_n)
  );

  // The core reset as a level on axi_aclk, read by the AXI slave as data
  acq_reset_sync u_axi_core_sync (
    .clk         (axi_aclk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (axi_core_rst_n)
  );

  // Tile reset pipeline
  // One flop drives all four tiles so they leave reset in the same cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_stage <= '0;
    end else begin
      tile_stage <= {tile_stage[0], 1'b1};
    end
  end

  // Scan bypass after the last stage, so shifting never resets a tile
  assign tile_rst_n = scan_mode ? {4{rst_n}} : {4{tile_stage[1]}};

endmodule
