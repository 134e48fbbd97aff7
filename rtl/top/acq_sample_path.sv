// Sample side of the top: sample interface, sample FIFO, front end, capture and snapshot
module acq_sample_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [1:0]  sample_data,

  // capture control
  input  logic        capture_start,
  input  logic        capture_abort,
  input  logic [2:0]  capture_length,
  input  logic [31:0] carrier_step,
  input  logic [5:0]  fe_threshold,
  output logic        capture_busy,
  output logic        capture_done,
  output logic        capture_lost,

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

  // Resets. Each side of the sample FIFO also takes the other side's reset.
  logic sample_reset_seen_n;
  logic sample_domain_reset_n;
  logic fifo_read_reset_n;

  acq_reset_sync u_sample_reset_core (
    .clk         (clk),
    .reset_in_n  (sample_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (sample_reset_seen_n)
  );

  acq_reset_sync u_sample_reset (
    .clk         (sample_clk),
    .reset_in_n  (sample_rst_n && rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (sample_domain_reset_n)
  );

  assign fifo_read_reset_n = rst_n && sample_reset_seen_n;

  // Sample interface and FIFO
  logic       sample_word_valid;
  logic [7:0] sample_word;
  logic       fifo_word_valid;
  logic [7:0] fifo_word;

  acq_sample_interface u_sample_interface (
    .sample_clk  (sample_clk),
    .reset_n     (sample_domain_reset_n),
    .sample_data (sample_data),
    .word_valid  (sample_word_valid),
    .word        (sample_word)
  );

  acq_sample_fifo u_sample_fifo (
    .write_clk     (sample_clk),
    .write_reset_n (sample_domain_reset_n),
    .write_valid   (sample_word_valid),
    .write_word    (sample_word),
    .read_clk      (clk),
    .read_reset_n  (fifo_read_reset_n),
    .read_valid    (fifo_word_valid),
    .read_word     (fifo_word)
  );

  // Front end, clocked only from the start of a capture to its end
  logic       front_end_clk;
  logic       front_end_valid;
  logic [3:0] front_end_sample;

  acq_clock_gate u_front_end_gate (
    .clk         (clk),
    .enable      (capture_start || capture_busy),
    .test_enable (scan_en),
    .gated_clk   (front_end_clk)
  );

  acq_front_end u_front_end (
    .clk          (front_end_clk),
    .rst_n        (rst_n),
    .clear        (capture_start),
    .word_valid   (fifo_word_valid && capture_busy),
    .word         (fifo_word),
    .carrier_step (carrier_step),
    .threshold    (fe_threshold),
    .sample_valid (front_end_valid),
    .sample       (front_end_sample)
  );

  // Capture control
  logic        capture_write;
  logic [13:0] capture_index;

  acq_capture_control u_capture_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .capture_start       (capture_start),
    .capture_abort       (capture_abort),
    .capture_length      (capture_length),
    .sample_reset_active (!sample_reset_seen_n),
    .sample_valid        (front_end_valid),
    .capture_busy        (capture_busy),
    .capture_done        (capture_done),
    .capture_lost        (capture_lost),
    .write_valid         (capture_write),
    .write_index         (capture_index)
  );

  // Snapshot
  acq_snapshot u_snapshot (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .capture_busy        (capture_busy),
    .capture_write       (capture_write),
    .capture_index       (capture_index),
    .capture_sample      (front_end_sample),
    .replay_start        (replay_start),
    .replay_length       (replay_length),
    .replay_valid        (replay_valid),
    .replay_first        (replay_first),
    .replay_sample       (replay_sample),
    .window_request      (window_request),
    .window_write        (window_write),
    .window_word         (window_word),
    .window_upper        (window_upper),
    .window_write_data   (window_write_data),
    .window_write_strobe (window_write_strobe),
    .search_busy         (search_busy),
    .window_done         (window_done),
    .window_refused      (window_refused),
    .window_read_data    (window_read_data)
  );

endmodule
