// Pass engine: holds the sequencer's next pass, has the second code generator prepare its
// start during the current pass, and launches it one period after the current launch
// (or at once when idle). From launch the replica runs LEAD_IN cycles into the broadcast
// heads before the first sample pair, and replay_start is timed so that the snapshot's
// first pair meets it there. The slot frees when the pass's first pair leaves the heads.
module acq_pass_engine #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_request_valid,
  output logic        pass_request_ready,
  input  logic [4:0]  pass_prn,
  input  logic [4:0]  pass_block,
  input  logic        pass_readout_en,
  input  logic [2:0]  pass_length,
  input  logic [31:0] code_step,
  output logic        pass_started,
  output logic        pass_busy,

  // to the sample path
  output logic        replay_start,
  output logic [2:0]  replay_length,
  input  logic        replay_valid,
  input  logic        replay_first,
  input  logic [7:0]  replay_sample,

  // to the tiles
  output logic [3:0]  bc_valid,
  output logic [3:0]  bc_pass_start,
  output logic [3:0]  bc_readout_en,
  output logic [31:0] bc_sample,
  output logic [7:0]  bc_replica
);

  localparam int PHASES = 4 * LANES;
  localparam int LEAD_IN = PHASES / 2;
  localparam int GAP = 64;

  // pass_cycle counts from 0 after the launch edge. The replica's first pair reaches the
  // heads 3 cycles after launch and its pair LEAD_IN with the first samples, while
  // replay_start takes 4 cycles through the snapshot to the heads.
  localparam logic [13:0] REPLAY_CYCLE = 14'(LEAD_IN - 3);
  localparam logic [13:0] FIRST_PAIR_CYCLE = 14'(LEAD_IN + 2);

  // Next pass
  logic       slot_valid;
  logic [4:0] slot_prn;
  logic       slot_readout_en;
  logic [2:0] slot_length;
  logic       accept;

  assign pass_request_ready = !slot_valid;
  assign accept = pass_request_valid && !slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_prn <= '0;
      slot_readout_en <= 1'b0;
      slot_length <= '0;
    end else if (accept) begin
      slot_valid <= 1'b1;
      slot_prn <= pass_prn;
      slot_readout_en <= pass_readout_en;
      slot_length <= pass_length;
    end else if (replay_first) begin
      slot_valid <= 1'b0;
    end
  end

  // Start chip of the next pass
  logic        start_ready;
  logic [19:0] start_state;
  logic [31:0] start_fraction;

  acq_code_start #(
    .LANES (LANES)
  ) u_code_start (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (accept),
    .block    (pass_block),
    .ready    (start_ready),
    .state    (start_state),
    .fraction (start_fraction)
  );

  // Pass timing
  logic        pass_active;
  logic [13:0] pass_cycle;
  logic        current_readout_en;
  logic [3:0]  length_ms;
  logic [13:0] period_last;
  logic [13:0] broadcast_last;
  logic        launch;

  assign length_ms = {1'b0, replay_length} + 4'd1;
  assign period_last = {length_ms, 10'(GAP - 1)};
  assign broadcast_last = {length_ms, 10'(LEAD_IN + 2)};
  assign launch = slot_valid && start_ready && (!pass_active || pass_cycle == period_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_cycle <= '0;
      pass_busy <= 1'b0;
      current_readout_en <= 1'b0;
      replay_length <= '0;
      replay_start <= 1'b0;
      pass_started <= 1'b0;
    end else begin
      replay_start <= pass_active && (pass_cycle == REPLAY_CYCLE);
      pass_started <= replay_first;
      if (launch) begin
        pass_active <= 1'b1;
        pass_cycle <= '0;
        pass_busy <= 1'b1;
        current_readout_en <= slot_readout_en;
        replay_length <= slot_length;
      end else if (pass_active) begin
        pass_cycle <= pass_cycle + 14'd1;
        if (pass_cycle == period_last) begin
          pass_active <= 1'b0;
        end
        if (pass_cycle == broadcast_last) begin
          pass_busy <= 1'b0;
        end
      end
    end
  end

  // Replica, clocked from launch to the pass's last pair
  logic       replica_clk;
  logic [7:0] replica;

  acq_clock_gate u_replica_gate (
    .clk         (clk),
    .enable      (launch || pass_busy),
    .test_enable (scan_en),
    .gated_clk   (replica_clk)
  );

  acq_replica #(
    .LANES (LANES)
  ) u_replica (
    .clk            (replica_clk),
    .rst_n          (rst_n),
    .start          (launch),
    .prn            (slot_prn),
    .start_fraction (start_fraction),
    .start_state    (start_state),
    .code_step      (code_step),
    .replica        (replica)
  );

  // Broadcast heads
  acq_broadcast #(
    .TILES (4)
  ) u_broadcast (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (replay_valid),
    .pass_start    (replay_first),
    .readout_en    (current_readout_en),
    .sample        (replay_sample),
    .replica       (replica),
    .bc_valid      (bc_valid),
    .bc_pass_start (bc_pass_start),
    .bc_readout_en (bc_readout_en),
    .bc_sample     (bc_sample),
    .bc_replica    (bc_replica)
  );

  // The checks also wait for the top's reset pin, because the unit's own reset
  // comes out of a delay line with no reset and is random until the pin reaches it.
  // The first pair of a pass meets the replica after exactly LEAD_IN lead-in cycles
  lead_in_length: assert property (@(posedge clk) disable iff (!mendipite_acq.rst_n || !rst_n)
    !(replay_first) || (pass_active && pass_cycle == FIRST_PAIR_CYCLE));

  // replay_start reaches the SRAM address in 1 cycle and every head 3 cycles after that
  replay_to_heads: assert property (@(posedge clk) disable iff (!mendipite_acq.rst_n || !rst_n)
    !($past(replay_start, 5)) || (bc_pass_start == 4'hF));

endmodule
