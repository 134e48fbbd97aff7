// Second code generator: while a pass runs, steps G1 and G2 from all ones to the next
// pass's first chip, one chip a cycle (at most 991 chips at 64 phases a pass). The
// pass's first code sample k0 = P x (block - 1) mod 2048 is even, so its chip index is
// k0 / 2 - 1 (0 for k0 = 0) and its code NCO fraction is (2048 - k0) mod 2048 in the
// top 11 bits.
module acq_code_start #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [4:0]  block,
  output logic        ready,
  output logic [19:0] state,
  output logic [31:0] fraction
);

  localparam logic [10:0] PHASES = 11'(4 * LANES);

  logic [4:0]  pass_block;
  logic [9:0]  chips_left;
  logic [10:0] first_sample;
  logic [10:0] pass_first_sample;
  logic [19:0] next_state;
  logic        stepping_clk;

  assign first_sample = {6'd0, block} * PHASES - PHASES;
  assign pass_first_sample = {6'd0, pass_block} * PHASES - PHASES;
  assign fraction = {11'd0 - pass_first_sample, 21'd0};
  assign ready = (chips_left == 10'd0);

  acq_gold_step u_step (
    .state      (state),
    .next_state (next_state)
  );

  // Clocked only on start and while stepping
  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || !ready),
    .test_enable (scan_en),
    .gated_clk   (stepping_clk)
  );

  always_ff @(posedge stepping_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_block <= '0;
      chips_left <= '0;
      state <= '0;
    end else if (start) begin
      pass_block <= block;
      chips_left <= first_sample[10:1] - {9'd0, first_sample != 11'd0};
      state <= '1;
    end else begin
      chips_left <= chips_left - 10'd1;
      state <= next_state;
    end
  end

endmodule
