// Broadcast heads: one register stage per tile for samples, replica and pass markers
module acq_broadcast #(
  parameter int TILES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sample_valid,
  input  logic                 pass_start,
  input  logic                 readout_en,
  input  logic [7:0]           sample,
  input  logic [2*TILES-1:0]   replica,
  output logic [TILES-1:0]     bc_valid,
  output logic [TILES-1:0]     bc_pass_start,
  output logic [TILES-1:0]     bc_readout_en,
  output logic [8*TILES-1:0]   bc_sample,
  output logic [2*TILES-1:0]   bc_replica
);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic       head_valid;
    logic       head_pass_start;
    logic       head_readout_en;
    logic [7:0] head_sample;
    logic [1:0] head_replica;

    // Each head is placed at its own tile, so keep synthesis from merging the copies
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        head_pass_start <= 1'b0;
        head_readout_en <= 1'b0;
        head_sample <= '0;
        head_replica <= '0;
      end else begin
        head_valid <= sample_valid;
        head_pass_start <= pass_start;
        head_readout_en <= readout_en;
        head_sample <= sample;
        head_replica <= replica[2*tile +: 2];
      end
    end

    assign bc_valid[tile] = head_valid;
    assign bc_pass_start[tile] = head_pass_start;
    assign bc_readout_en[tile] = head_readout_en;
    assign bc_sample[8*tile +: 8] = head_sample;
    assign bc_replica[2*tile +: 2] = head_replica;

    // The checks also wait for the top's reset pin, because the unit's own reset
    // comes out of a delay line with no reset and is random until the pin reaches it.
    // Every tile gets the serializer's pair exactly one cycle later
    head_delay: assert property (@(posedge clk) disable iff (!mendipite_acq.rst_n || !rst_n)
      head_valid == $past(sample_valid) && head_pass_start == $past(pass_start)
      && head_sample == $past(sample));
  end

endmodule
