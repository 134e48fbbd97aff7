// Front end: carrier NCO, mixer to I and Q, 8:1 integrate and dump, 2-bit requantizer.
// The four samples of a FIFO word go through one a cycle. We add the 32-bit carrier
// phase in two 16-bit halves, so the upper half, the mixer and the integrators work
// one cycle behind the lower half. Every state starts from zero on clear.
module acq_front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        word_valid,
  input  logic [7:0]  word,
  input  logic [31:0] carrier_step,
  input  logic [5:0]  threshold,
  output logic        sample_valid,
  output logic [3:0]  sample
);

  logic [7:0]        word_samples;
  logic [2:0]        samples_left;
  logic              mix_valid;
  logic [1:0]        mix_sample;
  logic [15:0]       phase_low;
  logic              phase_carry;
  logic [15:0]       phase_high;
  logic [2:0]        decimation;
  logic              dump;
  logic signed [6:0] sum_i;
  logic signed [6:0] sum_q;

  // x (sign, magnitude) times 1 or 2, negated when asked
  function automatic logic signed [6:0] product(input logic [1:0] x, input logic double,
                                                input logic negative);
    logic [6:0] magnitude;
    magnitude = double ? {4'd0, x[0], 2'b10} : {5'd0, x[0], 1'b1};
    return (x[1] ^ negative) ? -magnitude : magnitude;
  endfunction

  function automatic logic [1:0] requantize(input logic signed [6:0] sum, input logic [5:0] limit);
    logic [6:0] magnitude;
    magnitude = sum[6] ? -sum : sum;
    return {sum[6], magnitude >= {1'b0, limit}};
  endfunction

  // Sample issue and lower phase half
  logic [16:0] phase_low_sum;

  assign phase_low_sum = {1'b0, phase_low} + {1'b0, carrier_step[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_samples <= '0;
      samples_left <= '0;
      mix_valid <= 1'b0;
      mix_sample <= '0;
      phase_low <= '0;
      phase_carry <= 1'b0;
    end else if (clear) begin
      samples_left <= '0;
      mix_valid <= 1'b0;
      phase_low <= '0;
      phase_carry <= 1'b0;
    end else begin
      mix_valid <= (samples_left != 3'd0);
      if (word_valid) begin
        word_samples <= word;
        samples_left <= 3'd4;
      end else if (samples_left != 3'd0) begin
        word_samples <= {2'b00, word_samples[7:2]};
        samples_left <= samples_left - 3'd1;
        mix_sample <= word_samples[1:0];
        phase_low <= phase_low_sum[15:0];
        phase_carry <= phase_low_sum[16];
      end
    end
  end

  // Mixer, using the phase's top three bits u
  logic [2:0]        octant;
  logic signed [6:0] mixed_i;
  logic signed [6:0] mixed_q;

  assign octant = phase_high[15:13];
  assign mixed_i = product(mix_sample, octant[1] == octant[0], octant[2] ^ octant[1]);
  assign mixed_q = product(mix_sample, octant[1] != octant[0], ~octant[2]);

  // Upper phase half and integrate and dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_high <= '0;
      decimation <= '0;
      dump <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
    end else if (clear) begin
      phase_high <= '0;
      decimation <= '0;
      dump <= 1'b0;
    end else begin
      dump <= mix_valid && (decimation == 3'd7);
      if (mix_valid) begin
        phase_high <= phase_high + carrier_step[31:16] + {15'd0, phase_carry};
        decimation <= decimation + 3'd1;
        sum_i <= ((decimation == 3'd0) ? 7'sd0 : sum_i) + mixed_i;
        sum_q <= ((decimation == 3'd0) ? 7'sd0 : sum_q) + mixed_q;
      end
    end
  end

  // Requantizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= '0;
    end else if (clear) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= dump;
      if (dump) begin
        sample <= {requantize(sum_i, threshold), requantize(sum_q, threshold)};
      end
    end
  end

  // The checks also wait for the top's reset pin, because the unit's own reset
  // comes out of a delay line with no reset and is random until the pin reaches it.
  // A word arrives only after the previous one has been worked through
  word_spacing: assert property (@(posedge clk) disable iff (!mendipite_acq.rst_n || !rst_n)
    !(word_valid && samples_left != 3'd0));

endmodule
