// Reset synchronizer: the domain enters and leaves reset on its own clock edge
module acq_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  // Assertion is synchronized too, so flops of this domain clear on a clock edge
  // that STA times against every synchronous neighbour domain.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_in_n};
  end

  // Scan bypass after the last stage, so shifting never resets the domain
  assign reset_out_n = scan_mode ? reset_in_n : stage[STAGES-1];

endmodule
