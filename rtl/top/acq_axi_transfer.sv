// AXI-to-core transfer. The AXI side raises a request and holds it until the
// core acknowledges; the core takes a request only while idle and goes idle
// again only after the request has fallen, so a request that clk sees for two
// cycles is taken once. axi_aclk is clk / 2 and edge-aligned, so every path
// here is timed by STA and there is no synchronizer.
module acq_axi_transfer (
  // axi_aclk side
  input  logic        axi_aclk,
  input  logic        axi_rst_n,
  input  logic        core_in_reset,
  input  logic        access_valid,
  output logic        access_ready,
  output logic        reply_valid,
  output logic [1:0]  reply_response,
  output logic [31:0] reply_read_data,

  // clk side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_start,
  input  logic        core_done,
  input  logic [1:0]  core_response,
  input  logic [31:0] core_read_data
);

  localparam logic [1:0] SLVERR = 2'd2;

  logic request;
  logic core_taken;
  logic core_acknowledge;

  // Request, held until the reply
  always_ff @(posedge axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
    end else if (access_valid) begin
      request <= 1'b1;
    end else if (reply_valid) begin
      request <= 1'b0;
    end
  end

  assign access_ready = !request && !core_taken;

  // A core in reset answers at once with SLVERR
  assign reply_valid = request && (core_acknowledge || core_in_reset);
  assign reply_response = core_in_reset ? SLVERR : core_response;
  assign reply_read_data = core_in_reset ? 32'd0 : core_read_data;

  // Core side
  // The register file holds its response until its next access, which cannot
  // start before this handshake has finished.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_taken <= 1'b0;
      core_acknowledge <= 1'b0;
      core_start <= 1'b0;
    end else begin
      core_start <= !core_taken && request;
      if (!core_taken) begin
        core_taken <= request;
      end else if (core_done) begin
        core_acknowledge <= 1'b1;
      end else if (core_acknowledge && !request) begin
        core_taken <= 1'b0;
        core_acknowledge <= 1'b0;
      end
    end
  end

endmodule
