// Capture control: counts the front end's samples into the snapshot and ends the capture
module acq_capture_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_start,
  input  logic        capture_abort,
  input  logic [2:0]  capture_length,
  input  logic        sample_reset_active,
  input  logic        sample_valid,
  output logic        capture_busy,
  output logic        capture_done,
  output logic        capture_lost,
  output logic        write_valid,
  output logic [13:0] write_index
);

  // The length is taken at the start, so the captured length matches SNAP
  logic [2:0] length;
  logic       last_sample;

  assign write_valid = capture_busy && sample_valid;
  assign last_sample = (write_index == {length, 11'h7FF});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
      capture_lost <= 1'b0;
      length <= '0;
      write_index <= '0;
    end else begin
      capture_done <= 1'b0;
      capture_lost <= 1'b0;
      if (capture_abort) begin
        capture_busy <= 1'b0;
      end else if (capture_start) begin
        capture_busy <= 1'b1;
        length <= capture_length;
        write_index <= '0;
      end else if (capture_busy && sample_reset_active) begin
        capture_busy <= 1'b0;
        capture_lost <= 1'b1;
      end else if (write_valid) begin
        write_index <= write_index + 14'd1;
        if (last_sample) begin
          capture_busy <= 1'b0;
          capture_done <= 1'b1;
        end
      end
    end
  end

endmodule
