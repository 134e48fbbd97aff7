// Correlator lanes of the tile. Lane j multiplies sample n by the replica chip
// q[n - j] and sums 32 samples (16 cycles) into one partial correlation of I and
// one of Q. All lanes dump together in the last cycle of a slot, and slots are
// counted from the pass start. Each product is odd, so a lane keeps half of its
// partial, which is always even, and drops the constant low bit.
module acq_correlator #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sample_valid,
  input  logic                  pass_start,
  input  logic                  readout_enable,
  input  logic [7:0]            samples,
  input  logic [1:0]            replica,
  output logic                  dump,
  output logic [LANES-1:0][6:0] partial_i,
  output logic [LANES-1:0][6:0] partial_q,
  output logic [5:0]            dump_slot,
  output logic                  dump_first_ms,
  output logic                  dump_readout
);

  logic             clk_sum;
  logic             clk_dump;
  logic [LANES-2:0] history;
  logic [LANES:0]   line;
  logic [3:0]       phase;
  logic [5:0]       slot;
  logic             first_ms;
  logic             readout;
  logic [3:0]       phase_now;
  logic [5:0]       slot_now;
  logic             first_now;
  logic             readout_now;
  logic             restart;
  logic             slot_end;

  // Product (2m + 1) x chip as w = {t, m ^ t}, with t = sign ^ chip and product = 2w + 1
  function automatic logic signed [1:0] step(input logic sign, input logic magnitude, input logic chip);
    return {sign ^ chip, magnitude ^ sign ^ chip};
  endfunction

  // Replica line: line[i] holds q[2c + 1 - i] in cycle c
  assign line = {history, replica[0], replica[1]};

  // It shifts in every cycle, because the top runs the replica through a lead-in
  // before each pass with sample_valid low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= line[LANES-2:0];
    end
  end

  // Slot control
  assign phase_now = pass_start ? 4'd0 : phase;
  assign slot_now = pass_start ? 6'd0 : slot;
  assign first_now = pass_start | first_ms;
  assign readout_now = pass_start ? readout_enable : readout;
  assign restart = phase_now == 4'd0;
  assign slot_end = phase_now == 4'd15;
  assign dump = sample_valid & slot_end;

  acq_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  acq_clock_gate u_gate_dump (
    .clk         (clk),
    .enable      (dump),
    .test_enable (scan_en),
    .gated_clk   (clk_dump)
  );

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      slot <= '0;
      first_ms <= 1'b0;
      readout <= 1'b0;
    end else begin
      phase <= phase_now + 4'd1;
      slot <= slot_now + 6'(slot_end);
      first_ms <= first_now & ~(slot_end & slot_now == 6'd63);
      readout <= readout_now;
    end
  end

  // Slot of the partials held for the serializer
  always_ff @(posedge clk_dump or negedge rst_n) begin
    if (!rst_n) begin
      dump_slot <= '0;
      dump_first_ms <= 1'b0;
      dump_readout <= 1'b0;
    end else begin
      dump_slot <= slot_now;
      dump_first_ms <= first_now;
      dump_readout <= readout_now;
    end
  end

  // Lanes. A half sum starts at 16 and stays within -48 to 48.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic signed [6:0] sum_i;
    logic signed [6:0] sum_q;
    logic signed [6:0] next_i;
    logic signed [6:0] next_q;

    assign next_i = (restart ? 7'sd16 : sum_i)
                    + 7'(step(samples[3], samples[2], line[j+1]))
                    + 7'(step(samples[7], samples[6], line[j]));
    assign next_q = (restart ? 7'sd16 : sum_q)
                    + 7'(step(samples[1], samples[0], line[j+1]))
                    + 7'(step(samples[5], samples[4], line[j]));

    always_ff @(posedge clk_sum or negedge rst_n) begin
      if (!rst_n) begin
        sum_i <= '0;
        sum_q <= '0;
      end else begin
        sum_i <= next_i;
        sum_q <= next_q;
      end
    end

    always_ff @(posedge clk_dump or negedge rst_n) begin
      if (!rst_n) begin
        partial_i[j] <= '0;
        partial_q[j] <= '0;
      end else begin
        partial_i[j] <= next_i;
        partial_q[j] <= next_q;
      end
    end
  end

endmodule
