// Noncoherent accumulator. Each real FFT bin reads its old sum at address
// lane x 64 + output index straight from the FFT's output register, squares both
// components, and writes back three cycles later: the power alone in the first
// millisecond of a pass, old sum plus power afterwards. In the first millisecond
// the old sum also goes to the readout.
module acq_accumulator #(
  parameter int LANES = 16,
  parameter int TAG_WIDTH = $clog2(LANES) + 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic                 bin_valid,
  input  logic [5:0]           bin_index,
  // Bit 15 of a bin repeats bit 14, since every component stays within 8,690.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [15:0]   bin_re,
  input  logic signed [15:0]   bin_im,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_WIDTH-1:0] bin_tag,
  output logic                 readout_valid,
  output logic [31:0]          readout_sum
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int ADDRESS_BITS = LANE_BITS + 6;
  localparam int BANKS = LANES * 64 / 512;

  logic                    bin_real;
  logic [ADDRESS_BITS-1:0] bin_address;
  logic [BANKS-1:0]        read_enable;
  logic [BANKS-1:0]        write_enable;
  logic [BANKS-1:0][31:0]  old;
  logic [BANKS-1:0]        fetch;
  logic                    a_valid;
  logic                    a_first_ms;
  logic                    a_readout;
  logic [ADDRESS_BITS-1:0] a_address;
  logic [13:0]             a_magnitude_re;
  logic [13:0]             a_magnitude_im;
  logic                    a_sign_re;
  logic                    a_sign_im;
  logic                    b_valid;
  logic                    b_first_ms;
  logic                    b_readout;
  logic [ADDRESS_BITS-1:0] b_address;
  logic [28:0]             b_square_re;
  logic [28:0]             b_square_im;
  logic [31:0]             b_old;
  logic                    c_valid;
  logic [ADDRESS_BITS-1:0] c_address;
  logic [31:0]             c_sum;

  // Square of a 15-bit value from its ones' complement magnitude m and sign s:
  // x^2 = m^2 + s (2m + 1). The correction is one more row of partial products,
  // so no carry chain runs ahead of the squarer, and m^2 folds its symmetric
  // products into half the rows of a multiplier.
  function automatic logic [28:0] square(input logic [13:0] magnitude, input logic sign);
    logic [28:0] total;
    total = 29'(sign);
    for (int i = 0; i < 14; i++) begin
      total = total + (29'(magnitude[i]) << (2 * i)) + (29'(sign & magnitude[i]) << (i + 1));
      for (int k = i + 1; k < 14; k++) begin
        total = total + (29'(magnitude[i] & magnitude[k]) << (i + k + 1));
      end
    end
    return total;
  endfunction

  function automatic logic [BANKS-1:0] bank_of(input logic [ADDRESS_BITS-1:0] address);
    return BANKS'(1) << (address >> 9);
  endfunction

  // Read at the FFT output: tag {real, first ms, readout, lane}, address lane x 64 + e
  // with bin = bitreverse6(e)
  assign bin_real = bin_valid & bin_tag[TAG_WIDTH-1];
  assign bin_address = {bin_tag[LANE_BITS-1:0], bin_index[0], bin_index[1], bin_index[2],
                        bin_index[3], bin_index[4], bin_index[5]};
  assign read_enable = bin_real ? bank_of(bin_address) : '0;

  // Stage A: bin and control at the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first_ms <= 1'b0;
      a_readout <= 1'b0;
      a_address <= '0;
      a_magnitude_re <= '0;
      a_magnitude_im <= '0;
      a_sign_re <= 1'b0;
      a_sign_im <= 1'b0;
      fetch <= '0;
    end else begin
      a_valid <= bin_real;
      a_first_ms <= bin_tag[TAG_WIDTH-2];
      a_readout <= bin_tag[TAG_WIDTH-3];
      a_address <= bin_address;
      a_magnitude_re <= bin_re[13:0] ^ {14{bin_re[14]}};
      a_magnitude_im <= bin_im[13:0] ^ {14{bin_im[14]}};
      a_sign_re <= bin_re[14];
      a_sign_im <= bin_im[14];
      fetch <= read_enable;
    end
  end

  // Stage B: squares, and the old sum from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first_ms <= 1'b0;
      b_readout <= 1'b0;
      b_address <= '0;
      b_square_re <= '0;
      b_square_im <= '0;
    end else begin
      b_valid <= a_valid;
      b_first_ms <= a_first_ms;
      b_readout <= a_readout;
      b_address <= a_address;
      b_square_re <= square(a_magnitude_re, a_sign_re);
      b_square_im <= square(a_magnitude_im, a_sign_im);
    end
  end

  if (BANKS == 1) begin : g_one_bank
    assign b_old = old[0];
  end else begin : g_two_banks
    assign b_old = old[b_address[ADDRESS_BITS-1]];
  end

  // Stage C: write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_address <= '0;
      c_sum <= '0;
    end else begin
      c_valid <= b_valid;
      c_address <= b_address;
      c_sum <= (b_first_ms ? 32'd0 : b_old) + 32'(b_square_re) + 32'(b_square_im);
    end
  end

  assign write_enable = c_valid ? bank_of(c_address) : '0;

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        gated_clk;
    logic [31:0] read_data;
    logic [31:0] held;

    acq_sram_tp_512x32 u_sram (
      .clk           (clk),
      .write_enable  (write_enable[b] & ~scan_mode),
      .write_address (c_address[8:0]),
      .write_data    (c_sum),
      .read_enable   (read_enable[b] & ~scan_mode),
      .read_address  (bin_address[8:0]),
      .read_data     (read_data)
    );

    // Output register at the macro, loaded in the cycle after a read
    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= read_data;
      end
    end

    assign old[b] = held;
  end

  // Readout of the sum that the previous pass left
  assign readout_valid = b_valid & b_first_ms & b_readout;
  assign readout_sum = b_old;

endmodule
