// Sample FIFO from sample_clk to clk, four words with Gray-coded pointers
module acq_sample_fifo (
  input  logic       write_clk,
  input  logic       write_reset_n,
  input  logic       write_valid,
  input  logic [7:0] write_word,
  input  logic       read_clk,
  input  logic       read_reset_n,
  output logic       read_valid,
  output logic [7:0] read_word
);

  // Both pointers count in Gray code and also address the storage. The reader
  // takes every word in the cycle it becomes visible, and a word is written only
  // every fourth sample_clk (about 29 clk cycles), so the FIFO never holds more
  // than one word and the writer needs no full flag.
  logic [3:0][7:0] storage;
  logic [1:0]      write_pointer;
  logic [1:0]      write_pointer_seen;
  logic [1:0]      read_pointer;

  // Write side
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      storage <= '0;
      write_pointer <= '0;
    end else if (write_valid) begin
      storage[write_pointer] <= write_word;
      write_pointer <= {write_pointer[0], ~write_pointer[1]};
    end
  end

  // Read side
  acq_sync #(
    .WIDTH (2)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_reset_n),
    .async_in (write_pointer),
    .sync_out (write_pointer_seen)
  );

  assign read_valid = (read_pointer != write_pointer_seen);
  assign read_word = storage[read_pointer];

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
    end else if (read_valid) begin
      read_pointer <= {read_pointer[0], ~read_pointer[1]};
    end
  end

endmodule
