// Ping-pong corner turn between the lanes and the FFT. The serializer fills one
// bank in slot order, and its last write of a millisecond swaps the banks. In the
// next cycle the reader starts on the full bank in lane order, one word every
// second cycle and one partial a cycle into the FFT. When no millisecond follows,
// it feeds whole frames of flush data, which the tag marks as not real, until the
// FFT has put out its last real bin or the next pass begins to arrive.
module acq_corner_turn #(
  parameter int LANES = 16,
  parameter int TAG_WIDTH = $clog2(LANES) + 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic                 write_last,
  input  logic [8:0]           write_address,
  input  logic                 write_half,
  input  logic [13:0]          write_data,
  input  logic                 write_first_ms,
  input  logic                 write_readout,
  input  logic                 flush_out,
  output logic                 feed_advance,
  output logic                 feed_first,
  output logic signed [7:0]    feed_re,
  output logic signed [7:0]    feed_im,
  output logic [TAG_WIDTH-1:0] feed_tag
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int COUNT_BITS = LANE_BITS + 6;

  // Feed control as it moves from the counter to the FFT input
  typedef struct packed {
    logic                 valid;
    logic                 real_data;
    logic                 first_ms;
    logic                 readout;
    logic [LANE_BITS-1:0] lane;
    logic                 frame_start;
    logic                 half;
    logic                 bank;
  } feed_t;

  logic                  write_bank;
  logic                  bank_empty;
  logic                  reading;
  logic                  flushing;
  logic                  drained;
  logic                  read_bank;
  logic                  read_first_ms;
  logic                  read_readout;
  logic [COUNT_BITS-1:0] count;
  logic                  start_read;
  logic                  read_done;
  logic                  flush_done;
  logic                  read_issue;
  logic [8:0]            read_address;
  logic [1:0]            bank_write;
  logic [1:0]            bank_read;
  logic [1:0]            fetch;
  logic [1:0][27:0]      data;
  logic [31:0]           stored;
  logic [31:0]           write_mask;
  feed_t                 stage0;
  feed_t                 stage1;
  feed_t                 stage2;
  logic [27:0]           word;
  logic [13:0]           partial;

  // Bank control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      bank_empty <= 1'b1;
    end else if (write_valid) begin
      write_bank <= write_bank ^ write_last;
      bank_empty <= write_last;
    end
  end

  // Reader
  assign start_read = write_valid & write_last;
  assign read_done = reading & count == COUNT_BITS'(LANES * 64 - 1);
  assign flush_done = flushing & count[5:0] == 6'd63;
  assign read_issue = reading & ~count[0];
  assign read_address = 9'(count[COUNT_BITS-1:1]);

  // A flush frame starts only while the write bank is empty. The bank then needs
  // LANES x 64 writes before the next swap, so every flush frame ends before the
  // next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      flushing <= 1'b0;
      count <= '0;
      read_bank <= 1'b0;
      read_first_ms <= 1'b0;
      read_readout <= 1'b0;
    end else if (start_read) begin
      reading <= 1'b1;
      flushing <= 1'b0;
      count <= '0;
      read_bank <= write_bank;
      read_first_ms <= write_first_ms;
      read_readout <= write_readout;
    end else if (read_done | flush_done) begin
      reading <= 1'b0;
      flushing <= bank_empty & (read_done | ~drained);
      count <= '0;
    end else if (reading | flushing) begin
      count <= count + 1'b1;
    end
  end

  // The first flush bin out of the FFT means every real bin before it has left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else if (read_done) begin
      drained <= 1'b0;
    end else if (flush_out) begin
      drained <= 1'b1;
    end
  end

  // Banks. A partial is stored as {I, Q} in 16 bits with the constant zero bits.
  assign stored = {2{write_data[13:7], 1'b0, write_data[6:0], 1'b0}};
  assign write_mask = write_half ? 32'hFFFF_0000 : 32'h0000_FFFF;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        gated_clk;
    logic [27:0] held;
    // Bits 24, 16, 8 and 0 hold the zero low bits and are never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign bank_write[b] = write_valid & write_bank == 1'(b);
    assign bank_read[b] = read_issue & read_bank == 1'(b);

    acq_sram_sp_512x32 u_sram (
      .clk        (clk),
      .enable     ((bank_write[b] | bank_read[b]) & ~scan_mode),
      .write      (bank_write[b]),
      .address    (bank_read[b] ? read_address : write_address),
      .write_data (stored),
      .write_mask (write_mask),
      .read_data  (read_data)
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
        held <= {read_data[31:25], read_data[23:17], read_data[15:9], read_data[7:1]};
      end
    end

    assign data[b] = held;
  end

  // No bank is read and written in the same cycle (design review DR-4). A
  // millisecond's read ends before the next swap, and a flush frame is never cut.
  // Both wait until the tile has been in reset (acq_tile.reset_seen).
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n || !acq_tile.reset_seen)
    (bank_write & bank_read) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n || !acq_tile.reset_seen)
    !start_read || read_done || !(reading | flushing));
  /* verilator lint_on SYNCASYNCNET */

  // Feed pipeline: counter (stage 0), SRAM data register (stage 1), mux (stage 2)
  assign stage0.valid = reading | flushing;
  assign stage0.real_data = reading;
  assign stage0.first_ms = read_first_ms;
  assign stage0.readout = read_readout;
  assign stage0.lane = count[COUNT_BITS-1:6];
  assign stage0.frame_start = count[5:0] == 6'd0;
  assign stage0.half = count[0];
  assign stage0.bank = read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      fetch <= '0;
    end else begin
      stage1 <= stage0;
      stage2 <= stage1;
      fetch <= bank_read;
    end
  end

  assign word = data[stage2.bank];
  assign partial = stage2.half ? word[27:14] : word[13:0];

  // FFT input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_advance <= 1'b0;
      feed_first <= 1'b0;
      feed_re <= '0;
      feed_im <= '0;
      feed_tag <= '0;
    end else begin
      feed_advance <= stage2.valid;
      feed_first <= stage2.frame_start;
      feed_re <= {partial[13:7], 1'b0};
      feed_im <= {partial[6:0], 1'b0};
      feed_tag <= {stage2.real_data, stage2.first_ms, stage2.readout, stage2.lane};
    end
  end

endmodule
