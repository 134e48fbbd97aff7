// Peak-to-floor ratio floor(peak x blocks x 2^20 / sum) by a sequential
// restoring divider. The numerator's product is formed first by add and shift
// right, then each of the 26 quotient bits takes two cycles, because the 39-bit
// trial subtraction is split into halves to meet the clock. The peak is one of
// the cells in the sum, so the quotient never exceeds 2^25 and needs no
// saturation.
module acq_ratio_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        cancel,
  input  logic [19:0] peak,
  input  logic [37:0] sum,
  input  logic        sum_zero,
  input  logic [5:0]  blocks,
  output logic        done,
  output logic [25:0] ratio
);

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    SUBTRACT_LOW,
    SUBTRACT_HIGH
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic        zero;
  logic [37:0] divisor;
  logic [37:0] remainder;
  logic [25:0] quotient;
  logic [18:0] low_difference;
  logic        low_borrow;
  logic [20:0] partial_sum;
  logic [38:0] trial;
  logic [20:0] high_difference;
  logic        fits;

  // Add and shift right, blocks LSB first, with the product in the quotient
  // The peak waits in the low bits of the remainder, which is free until the
  // division starts.
  assign partial_sum = {1'b0, quotient[25:6]} + (blocks[step[2:0]] ? {1'b0, remainder[19:0]} : 21'd0);

  // Trial subtraction of the divisor from the remainder with the next numerator bit
  assign trial = {remainder, quotient[25]};
  assign high_difference = {1'b0, trial[38:19]} - {2'b0, divisor[37:19]} - {20'd0, low_borrow};
  assign fits = !high_difference[20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
      done <= 1'b0;
      zero <= 1'b0;
    end else begin
      done <= 1'b0;
      if (cancel) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              zero <= sum_zero;
              step <= 5'd0;
              state <= MULTIPLY;
            end
          end

          MULTIPLY: begin
            step <= step + 5'd1;
            if (step == 5'd5) begin
              step <= 5'd0;
              state <= SUBTRACT_LOW;
            end
          end

          SUBTRACT_LOW: begin
            state <= SUBTRACT_HIGH;
          end

          SUBTRACT_HIGH: begin
            step <= step + 5'd1;
            state <= SUBTRACT_LOW;
            if (step == 5'd25) begin
              done <= 1'b1;
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          divisor <= sum;
          remainder <= {18'd0, peak};
          quotient <= 26'd0;
        end
      end

      MULTIPLY: begin
        if (step == 5'd5) begin
          remainder <= {18'd0, partial_sum[20:1]};
          quotient <= {partial_sum[0], quotient[5:1], 20'd0};
        end else begin
          quotient <= {partial_sum, quotient[5:1]};
        end
      end

      SUBTRACT_LOW: begin
        {low_borrow, low_difference} <= {1'b0, trial[18:0]} - {1'b0, divisor[18:0]};
      end

      SUBTRACT_HIGH: begin
        quotient <= {quotient[24:0], fits};
        if (fits) begin
          remainder <= {high_difference[18:0], low_difference};
        end else begin
          remainder <= trial[37:0];
        end
      end
    endcase
  end

  assign ratio = zero ? 26'd0 : quotient;

  // The checks also wait for the top's reset pin, because the unit's own reset
  // comes out of a delay line with no reset and is random until the pin reaches it.
  // A remainder that fits is below the divisor, so bit 19 of the upper half is 0
  assert property (@(posedge clk) disable iff (!mendipite_acq.rst_n || !rst_n)
    state != SUBTRACT_HIGH || !fits || !high_difference[19]);

endmodule
