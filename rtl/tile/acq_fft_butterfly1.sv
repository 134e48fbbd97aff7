// First butterfly of a radix-2^2 stage, with a feedback delay line of DELAY samples.
// In the first half of every block of 2 DELAY samples the line fills with the inputs
// and hands out the differences kept from the block before. In the second half the
// sums x[n] + x[n + DELAY] go out and the differences x[n] - x[n + DELAY] go in.
module acq_fft_butterfly1 #(
  parameter int WIDTH = 8,
  parameter int DELAY = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    second_half,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  logic [DELAY-1:0][WIDTH:0] line_re;
  logic [DELAY-1:0][WIDTH:0] line_im;
  logic signed [WIDTH:0]     early_re;
  logic signed [WIDTH:0]     early_im;
  logic signed [WIDTH:0]     late_re;
  logic signed [WIDTH:0]     late_im;
  logic signed [WIDTH:0]     sum_re;
  logic signed [WIDTH:0]     sum_im;
  logic signed [WIDTH:0]     difference_re;
  logic signed [WIDTH:0]     difference_im;

  assign early_re = $signed(line_re[DELAY-1]);
  assign early_im = $signed(line_im[DELAY-1]);
  assign late_re = (WIDTH+1)'(in_re);
  assign late_im = (WIDTH+1)'(in_im);

  assign sum_re = early_re + late_re;
  assign sum_im = early_im + late_im;
  assign difference_re = early_re - late_re;
  assign difference_im = early_im - late_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_re <= '0;
      line_im <= '0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      for (int i = DELAY - 1; i > 0; i--) begin
        line_re[i] <= line_re[i-1];
        line_im[i] <= line_im[i-1];
      end
      if (second_half) begin
        line_re[0] <= difference_re;
        line_im[0] <= difference_im;
        out_re <= sum_re;
        out_im <= sum_im;
      end else begin
        line_re[0] <= late_re;
        line_im[0] <= late_im;
        out_re <= early_re;
        out_im <= early_im;
      end
    end
  end

endmodule
