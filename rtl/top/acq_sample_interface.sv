// RF front-end input: registers one sample per sample_clk and packs four into a FIFO word
module acq_sample_interface (
  input  logic       sample_clk,
  input  logic       reset_n,
  input  logic [1:0] sample_data,
  output logic       word_valid,
  output logic [7:0] word
);

  // Sample k of a word lands in bits 2k+1:2k, and bits 7:6 are the input register
  logic [7:0] samples;
  logic [1:0] count;
  logic       filled;

  always_ff @(posedge sample_clk or negedge reset_n) begin
    if (!reset_n) begin
      samples <= '0;
      count <= '0;
      filled <= 1'b0;
    end else begin
      samples <= {sample_data, samples[7:2]};
      count <= count + 2'd1;
      if (count == 2'd3) begin
        filled <= 1'b1;
      end
    end
  end

  // The first word after reset waits for four real samples
  assign word_valid = filled && (count == 2'd0);
  assign word = samples;

endmodule
