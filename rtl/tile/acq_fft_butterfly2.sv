// Second butterfly of a radix-2^2 stage. It works as the first one, but in blocks
// whose rotate input is set the later operand is first multiplied by -j. That
// factor needs no negation: the later operand's real and imaginary parts trade
// places, and so do the imaginary sum and difference.
module acq_fft_butterfly2 #(
  parameter int WIDTH = 9,
  parameter int DELAY = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    second_half,
  input  logic                    rotate,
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
  logic signed [WIDTH:0]     operand_re;
  logic signed [WIDTH:0]     operand_im;
  logic signed [WIDTH:0]     plus_re;
  logic signed [WIDTH:0]     plus_im;
  logic signed [WIDTH:0]     minus_re;
  logic signed [WIDTH:0]     minus_im;
  logic signed [WIDTH:0]     sum_im;
  logic signed [WIDTH:0]     difference_im;

  assign early_re = $signed(line_re[DELAY-1]);
  assign early_im = $signed(line_im[DELAY-1]);
  assign late_re = (WIDTH+1)'(in_re);
  assign late_im = (WIDTH+1)'(in_im);

  // -j (p + jq) = q - jp
  assign operand_re = rotate ? late_im : late_re;
  assign operand_im = rotate ? late_re : late_im;

  assign plus_re = early_re + operand_re;
  assign plus_im = early_im + operand_im;
  assign minus_re = early_re - operand_re;
  assign minus_im = early_im - operand_im;
  assign sum_im = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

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
        line_re[0] <= minus_re;
        line_im[0] <= difference_im;
        out_re <= plus_re;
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
