// Snapshot memory: two 512x64 SRAMs shared by capture writes, replay reads and the AXI
// window. Replay reads one word every 8 cycles and has the port first, a capture write
// comes next, and the window takes any other cycle, so it waits at most 8 cycles. The
// SRAM takes a replay address in cycle 0, the data register the word in cycle 1, and the
// serializer shows two samples a cycle from cycle 2.
module acq_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // capture
  input  logic        capture_busy,
  input  logic        capture_write,
  input  logic [13:0] capture_index,
  input  logic [3:0]  capture_sample,

  // replay
  input  logic        replay_start,
  input  logic [2:0]  replay_length,
  output logic        replay_valid,
  output logic        replay_first,
  output logic [7:0]  replay_sample,

  // AXI window
  input  logic        window_request,
  input  logic        window_write,
  input  logic [9:0]  window_word,
  input  logic        window_upper,
  input  logic [31:0] window_write_data,
  input  logic [3:0]  window_write_strobe,
  input  logic        search_busy,
  output logic        window_done,
  output logic        window_refused,
  output logic [31:0] window_read_data
);

  // Replay sequence
  logic       replay_active;
  logic [2:0] replay_phase;
  logic [9:0] replay_word;
  logic [2:0] replay_last_block;
  logic       replay_final;
  logic       replay_issue;
  logic [9:0] replay_issue_word;

  assign replay_issue = replay_start || (replay_active && (replay_phase == 3'd7) && !replay_final);
  assign replay_issue_word = replay_start ? 10'd0 : replay_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_phase <= '0;
      replay_word <= '0;
      replay_last_block <= '0;
      replay_final <= 1'b0;
    end else if (replay_start) begin
      replay_active <= 1'b1;
      replay_phase <= '0;
      replay_word <= 10'd1;
      replay_last_block <= replay_length;
      replay_final <= 1'b0;
    end else if (replay_active) begin
      replay_phase <= replay_phase + 3'd1;
      if (replay_phase == 3'd7) begin
        if (replay_final) begin
          replay_active <= 1'b0;
        end else begin
          replay_word <= replay_word + 10'd1;
          replay_final <= (replay_word == {replay_last_block, 7'h7F});
        end
      end
    end
  end

  // Port arbitration
  logic        address_window;
  logic        sram_window;
  logic        window_busy;
  logic        window_grant;
  logic        window_refuse;
  logic [7:0]  strobe_nibbles;
  logic [9:0]  next_word;
  logic        next_write;
  logic        next_enable;
  logic [31:0] next_data;
  logic [15:0] next_nibbles;

  assign window_busy = address_window || sram_window || window_done;
  assign window_grant = window_request && !window_busy && !replay_issue && !capture_write;
  assign window_refuse = window_write && (capture_busy || search_busy);

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_strobe
    assign strobe_nibbles[2*byte_index +: 2] = {2{window_write_strobe[byte_index]}};
  end

  always_comb begin
    if (replay_issue) begin
      next_word = replay_issue_word;
      next_write = 1'b0;
      next_enable = 1'b1;
    end else if (capture_write) begin
      next_word = capture_index[13:4];
      next_write = 1'b1;
      next_enable = 1'b1;
    end else begin
      next_word = window_word;
      next_write = window_write;
      next_enable = window_grant && !window_refuse;
    end
  end

  // A capture writes one sample into every nibble with only its own nibble enabled
  assign next_data = capture_write ? {8{capture_sample}} : window_write_data;

  always_comb begin
    if (capture_write) begin
      next_nibbles = 16'd1 << capture_index[3:0];
    end else if (window_upper) begin
      next_nibbles = {strobe_nibbles, 8'd0};
    end else begin
      next_nibbles = {8'd0, strobe_nibbles};
    end
  end

  // SRAM input registers and the flags that follow each access
  logic [8:0]  sram_address;
  logic [1:0]  sram_enable;
  logic        sram_write;
  logic [31:0] sram_data;
  logic [15:0] sram_nibbles;
  logic        address_replay;
  logic        address_refused;
  logic [1:0]  bank_read;
  logic        sram_replay;
  logic        sram_refused;
  logic        data_replay;
  logic        data_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address <= '0;
      sram_enable <= '0;
      sram_write <= 1'b0;
      sram_data <= '0;
      sram_nibbles <= '0;
      address_replay <= 1'b0;
      address_window <= 1'b0;
      address_refused <= 1'b0;
      bank_read <= '0;
      sram_replay <= 1'b0;
      sram_window <= 1'b0;
      sram_refused <= 1'b0;
      data_replay <= 1'b0;
      data_bank <= 1'b0;
      window_done <= 1'b0;
      window_refused <= 1'b0;
    end else begin
      sram_address <= next_word[8:0];
      sram_enable <= {next_enable && next_word[9], next_enable && !next_word[9]};
      sram_write <= next_write;
      sram_data <= next_data;
      sram_nibbles <= next_nibbles;
      address_replay <= replay_issue;
      address_window <= window_grant;
      address_refused <= window_grant && window_refuse;

      bank_read <= sram_enable & {2{!sram_write}};
      sram_replay <= address_replay;
      sram_window <= address_window;
      sram_refused <= address_refused;

      data_replay <= sram_replay;
      data_bank <= bank_read[1];
      window_done <= sram_window;
      window_refused <= sram_refused;
    end
  end

  // SRAMs, with their enables held low in scan mode
  logic [63:0] write_mask;
  logic [63:0] sram_read_data0;
  logic [63:0] sram_read_data1;

  for (genvar nibble = 0; nibble < 16; nibble++) begin : g_mask
    assign write_mask[4*nibble +: 4] = {4{sram_nibbles[nibble]}};
  end

  acq_sram_sp_512x64 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable[0] && !scan_mode),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({sram_data, sram_data}),
    .write_mask (write_mask),
    .read_data  (sram_read_data0)
  );

  acq_sram_sp_512x64 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable[1] && !scan_mode),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({sram_data, sram_data}),
    .write_mask (write_mask),
    .read_data  (sram_read_data1)
  );

  // Data registers, clocked only after a read of their SRAM
  logic        data_clk0;
  logic        data_clk1;
  logic [63:0] data_word0;
  logic [63:0] data_word1;

  acq_clock_gate u_data_gate0 (
    .clk         (clk),
    .enable      (bank_read[0]),
    .test_enable (scan_en),
    .gated_clk   (data_clk0)
  );

  acq_clock_gate u_data_gate1 (
    .clk         (clk),
    .enable      (bank_read[1]),
    .test_enable (scan_en),
    .gated_clk   (data_clk1)
  );

  always_ff @(posedge data_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      data_word0 <= '0;
    end else begin
      data_word0 <= sram_read_data0;
    end
  end

  always_ff @(posedge data_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      data_word1 <= '0;
    end else begin
      data_word1 <= sram_read_data1;
    end
  end

  // Serializer, samples 2c and 2c+1 in the low byte
  logic [63:0] serial;
  logic [63:0] serial_word;
  logic        replay_active_d1;
  logic        replay_active_d2;

  assign serial_word = data_bank ? data_word1 : data_word0;
  assign replay_sample = serial[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial <= '0;
      replay_active_d1 <= 1'b0;
      replay_active_d2 <= 1'b0;
      replay_valid <= 1'b0;
      replay_first <= 1'b0;
    end else begin
      if (data_replay) begin
        serial <= serial_word;
      end else begin
        serial <= {8'd0, serial[63:8]};
      end
      replay_active_d1 <= replay_active;
      replay_active_d2 <= replay_active_d1;
      replay_valid <= replay_active_d2;
      replay_first <= replay_active_d2 && !replay_valid;
    end
  end

  // Window read data, valid with window_done while the request is held
  logic [63:0] window_data_word;

  assign window_data_word = window_word[9] ? data_word1 : data_word0;
  assign window_read_data = window_upper ? window_data_word[63:32] : window_data_word[31:0];

  // Checks
  logic [7:0] sram_pair;

  assign sram_pair = bank_read[1] ? sram_read_data1[7:0] : sram_read_data0[7:0];

  // The checks also wait for the top's reset pin, because the unit's own reset
  // comes out of a delay line with no reset and is random until the pin reaches it.
  capture_replay_apart: assert property (@(posedge clk) disable iff (!mendipite_acq.rst_n || !rst_n)
    !(capture_write && replay_issue));

  // The SRAM takes a replay address in cycle 0 and the serializer shows its first pair in cycle 2
  replay_sram_to_serializer: assert property (@(posedge clk) disable iff (!mendipite_acq.rst_n || !rst_n)
    !($past(address_replay, 3)) || (replay_valid && replay_sample == $past(sram_pair, 2)));

endmodule
