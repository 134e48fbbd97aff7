// Hands the lanes' partials of one dump to the corner turn, lane 0 first, one a cycle
module acq_serializer #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dump,
  input  logic [LANES-1:0][6:0] partial_i,
  input  logic [LANES-1:0][6:0] partial_q,
  input  logic [5:0]            slot,
  input  logic                  first_ms,
  input  logic                  readout,
  output logic                  write_valid,
  output logic                  write_last,
  output logic [8:0]            write_address,
  output logic                  write_half,
  output logic [13:0]           write_data,
  output logic                  write_first_ms,
  output logic                  write_readout
);

  localparam int LANE_BITS = $clog2(LANES);

  logic                 busy;
  logic [LANE_BITS-1:0] lane;

  // A dump in the cycle of the last lane restarts at lane 0, so with 16 lanes the
  // writes run back to back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lane <= '0;
    end else if (dump) begin
      busy <= 1'b1;
      lane <= '0;
    end else if (busy) begin
      busy <= lane != LANE_BITS'(LANES - 1);
      lane <= lane + 1'b1;
    end
  end

  // Write register at lane x 32 + slot / 2, half by slot bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_address <= '0;
      write_half <= 1'b0;
      write_data <= '0;
      write_first_ms <= 1'b0;
      write_readout <= 1'b0;
    end else begin
      write_valid <= busy;
      write_last <= busy & lane == LANE_BITS'(LANES - 1) & slot == 6'd63;
      write_address <= 9'({lane, slot[5:1]});
      write_half <= slot[0];
      write_data <= {partial_i[lane], partial_q[lane]};
      write_first_ms <= first_ms;
      write_readout <= readout;
    end
  end

endmodule
