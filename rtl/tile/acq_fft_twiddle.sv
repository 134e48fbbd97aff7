// Rotation by W_POINTS^(n3 (k1 + 2 k2)) between two radix-2^2 stages, with the
// product rounded half up at 1/4096. The coefficient is looked up one sample ahead
// so that it is registered together with its sample. Each product is split at bit 7
// of the coefficient, because a whole 13 x 14 bit multiplier maps to about 6 ns of
// logic at the slow corner. The partial products meet again in the rounded sum.
module acq_fft_twiddle #(
  parameter int POINTS    = 64,
  parameter int WIDTH     = 10,
  parameter int OUT_WIDTH = 11
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [$clog2(POINTS)-1:0]   position,
  input  logic signed [WIDTH-1:0]     in_re,
  input  logic signed [WIDTH-1:0]     in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int POSITION_WIDTH = $clog2(POINTS);
  localparam int SUM_WIDTH = OUT_WIDTH + 12;
  localparam int LOW_WIDTH = WIDTH + 7;
  // high partial products keep only the bits that reach the sum
  localparam int HIGH_WIDTH = SUM_WIDTH - 7;

  logic [POSITION_WIDTH-1:0]    next_position;
  logic [5:0]                   exponent;
  logic signed [13:0]           table_cosine;
  logic signed [13:0]           table_sine;
  logic signed [13:0]           cosine;
  logic signed [13:0]           sine;
  logic signed [7:0]            cosine_low;
  logic signed [7:0]            sine_low;
  logic signed [6:0]            cosine_high;
  logic signed [6:0]            sine_high;
  logic signed [LOW_WIDTH-1:0]  re_cosine_low;
  logic signed [LOW_WIDTH-1:0]  im_sine_low;
  logic signed [LOW_WIDTH-1:0]  re_sine_low;
  logic signed [LOW_WIDTH-1:0]  im_cosine_low;
  logic signed [HIGH_WIDTH-1:0] re_cosine_high;
  logic signed [HIGH_WIDTH-1:0] im_sine_high;
  logic signed [HIGH_WIDTH-1:0] re_sine_high;
  logic signed [HIGH_WIDTH-1:0] im_cosine_high;

  // The rounding shift drops the low 12 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0]         sum_re;
  logic [SUM_WIDTH-1:0]         sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // coefficient lookup, n3 = low bits, k1 + 2 k2 = top two bits reversed
  assign next_position = position + 1'b1;
  assign exponent = 6'(64 / POINTS) * 6'(next_position[POSITION_WIDTH-3:0])
                    * 6'({next_position[POSITION_WIDTH-2], next_position[POSITION_WIDTH-1]});

  acq_fft_twiddle_rom u_table (
    .exponent (exponent),
    .cosine   (table_cosine),
    .sine     (table_sine)
  );

  // coefficient = 128 high + low, low unsigned
  assign cosine_low = {1'b0, cosine[6:0]};
  assign sine_low = {1'b0, sine[6:0]};
  assign cosine_high = cosine[13:7];
  assign sine_high = sine[13:7];

  // rounded sums, only the bits that reach the result
  assign sum_re = {re_cosine_high, 7'd0} + SUM_WIDTH'(re_cosine_low)
                  - {im_sine_high, 7'd0} - SUM_WIDTH'(im_sine_low) + SUM_WIDTH'(2048);
  assign sum_im = {re_sine_high, 7'd0} + SUM_WIDTH'(re_sine_low)
                  + {im_cosine_high, 7'd0} + SUM_WIDTH'(im_cosine_low) + SUM_WIDTH'(2048);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
      re_cosine_low <= '0;
      im_sine_low <= '0;
      re_sine_low <= '0;
      im_cosine_low <= '0;
      re_cosine_high <= '0;
      im_sine_high <= '0;
      re_sine_high <= '0;
      im_cosine_high <= '0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      cosine <= table_cosine;
      sine <= table_sine;

      re_cosine_low <= LOW_WIDTH'(in_re) * LOW_WIDTH'(cosine_low);
      im_sine_low <= LOW_WIDTH'(in_im) * LOW_WIDTH'(sine_low);
      re_sine_low <= LOW_WIDTH'(in_re) * LOW_WIDTH'(sine_low);
      im_cosine_low <= LOW_WIDTH'(in_im) * LOW_WIDTH'(cosine_low);
      re_cosine_high <= HIGH_WIDTH'(in_re) * HIGH_WIDTH'(cosine_high);
      im_sine_high <= HIGH_WIDTH'(in_im) * HIGH_WIDTH'(sine_high);
      re_sine_high <= HIGH_WIDTH'(in_re) * HIGH_WIDTH'(sine_high);
      im_cosine_high <= HIGH_WIDTH'(in_im) * HIGH_WIDTH'(cosine_high);

      out_re <= sum_re[SUM_WIDTH-1:12];
      out_im <= sum_im[SUM_WIDTH-1:12];
    end
  end

endmodule
