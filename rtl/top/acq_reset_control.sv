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
  logic       core_request_n;
  logic [2:0] core_delay;
  logic       axi_core_block;

  // Core and AXI domains
  acq_reset_sync u_core_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_request_n)
  );

  acq_reset_sync u_axi_sync (
    .clk         (axi_aclk),
    .reset_in_n  (axi_aresetn),
    .scan_mode   (scan_mode),
    .reset_out_n (axi_rst_n)
  );

  // The core enters reset three clk cycles after its request, by which time the
  // AXI side has already dropped its readies, so no transfer is accepted while
  // the core is in reset. It leaves reset before the AXI side unblocks.
  always_ff @(posedge clk) begin
    core_delay <= {core_delay[1:0], core_request_n};
  end

  assign core_rst_n = scan_mode ? rst_n : core_delay[2];

  // The core reset as a level on axi_aclk, read by the AXI slave as data. clk and
  // axi_aclk are synchronous, so this is a timed path and needs no synchronizer.
  always_ff @(posedge axi_aclk) begin
    axi_core_block <= !core_request_n || !core_rst_n;
  end

  assign axi_core_rst_n = !axi_core_block;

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
