module acq_tile #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // broadcast from the top
  input  logic        bc_valid,
  input  logic        bc_pass_start,
  input  logic        bc_readout_en,
  input  logic [7:0]  bc_sample,
  input  logic [1:0]  bc_replica,

  // static during a search
  input  logic [3:0]  cfg_shift,

  // readout to the top
  output logic        rd_valid,
  output logic [19:0] rd_power,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
