// Readout at the tile pins: the old sum shifted right by cfg_shift, saturated to 20 bits
module acq_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sum_valid,
  input  logic [31:0] sum,
  input  logic [3:0]  shift,
  output logic        rd_valid,
  output logic [19:0] rd_power
);

  logic [31:0] shifted;

  assign shifted = sum >> shift;

  // rd_power holds between values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_power <= '0;
    end else begin
      rd_valid <= sum_valid;
      if (sum_valid) begin
        rd_power <= (|shifted[31:20]) ? 20'hFFFFF : shifted[19:0];
      end
    end
  end

endmodule
