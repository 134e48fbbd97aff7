// Replica: a code NCO steps the Gold code generator of the pass's PRN two samples a
// cycle, and delay lines give tile t the replica LANES x t samples behind tile 0. The
// NCO adds its lower half in one cycle and its upper half, with the chip carries, in
// the next, so it runs a cycle ahead of the generator. A cycle after start the NCO loads
// the pass's start fraction, and a cycle later the generator loads the pass's start chip.
module acq_replica #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  prn,
  input  logic [31:0] start_fraction,
  input  logic [19:0] start_state,
  input  logic [31:0] code_step,
  output logic [7:0]  replica
);

  localparam int TILE_DELAY = LANES / 2;

  // G2 phase-selector taps of PRN 1 to 32, IS-GPS-200 Table 3-Ia
  function automatic logic [7:0] prn_taps(input logic [4:0] prn_index);
    logic [7:0] selected;
    case (prn_index)
      5'd0:  selected = {4'd2, 4'd6};
      5'd1:  selected = {4'd3, 4'd7};
      5'd2:  selected = {4'd4, 4'd8};
      5'd3:  selected = {4'd5, 4'd9};
      5'd4:  selected = {4'd1, 4'd9};
      5'd5:  selected = {4'd2, 4'd10};
      5'd6:  selected = {4'd1, 4'd8};
      5'd7:  selected = {4'd2, 4'd9};
      5'd8:  selected = {4'd3, 4'd10};
      5'd9:  selected = {4'd2, 4'd3};
      5'd10: selected = {4'd3, 4'd4};
      5'd11: selected = {4'd5, 4'd6};
      5'd12: selected = {4'd6, 4'd7};
      5'd13: selected = {4'd7, 4'd8};
      5'd14: selected = {4'd8, 4'd9};
      5'd15: selected = {4'd9, 4'd10};
      5'd16: selected = {4'd1, 4'd4};
      5'd17: selected = {4'd2, 4'd5};
      5'd18: selected = {4'd3, 4'd6};
      5'd19: selected = {4'd4, 4'd7};
      5'd20: selected = {4'd5, 4'd8};
      5'd21: selected = {4'd6, 4'd9};
      5'd22: selected = {4'd1, 4'd3};
      5'd23: selected = {4'd4, 4'd6};
      5'd24: selected = {4'd5, 4'd7};
      5'd25: selected = {4'd6, 4'd8};
      5'd26: selected = {4'd7, 4'd9};
      5'd27: selected = {4'd8, 4'd10};
      5'd28: selected = {4'd1, 4'd6};
      5'd29: selected = {4'd2, 4'd7};
      5'd30: selected = {4'd3, 4'd8};
      5'd31: selected = {4'd4, 4'd9};
    endcase
    return selected;
  endfunction

  // stages is {G2, G1 stage 10}
  function automatic logic chip(input logic [10:0] stages, input logic [9:0] mask);
    return stages[0] ^ (^(stages[10:1] & mask));
  endfunction

  // Code NCO, lower half
  logic [15:0] fraction_low;
  logic [15:0] low_base;
  logic        low_single_carry;
  logic [15:0] unused_low_single;
  logic [16:0] low_double;
  logic        carry_single;
  logic        carry_double;

  logic        load_lower;

  assign low_base = load_lower ? start_fraction[15:0] : fraction_low;
  assign {low_single_carry, unused_low_single} = {1'b0, low_base} + {1'b0, code_step[15:0]};
  assign low_double = {1'b0, low_base} + {1'b0, code_step[14:0], 1'b0};

  // Code NCO, upper half: the carries out are the chips that each pair starts
  logic        load_upper;
  logic [15:0] fraction_high;
  logic [15:0] high_base;
  logic        high_single_carry;
  logic [15:0] unused_high_single;
  logic [17:0] high_double;
  logic        chip_single;
  logic [1:0]  chip_count;

  assign high_base = load_upper ? start_fraction[31:16] : fraction_high;
  assign {high_single_carry, unused_high_single} = {1'b0, high_base} + {1'b0, code_step[31:16]}
                                                   + {16'd0, carry_single};
  assign high_double = {2'b0, high_base} + {1'b0, code_step[31:15]} + {17'd0, carry_double};

  // Gold code generator
  logic [19:0] state;
  logic [19:0] state_one;
  logic [19:0] state_two;
  logic [7:0]  taps;
  logic [9:0]  tap_mask;
  logic [1:0]  pair;

  acq_gold_step u_step_one (
    .state      (state),
    .next_state (state_one)
  );

  acq_gold_step u_step_two (
    .state      (state_one),
    .next_state (state_two)
  );

  assign taps = prn_taps(prn);
  assign pair = {chip_single ? chip(state_one[19:9], tap_mask) : chip(state[19:9], tap_mask),
                 chip(state[19:9], tap_mask)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_lower <= 1'b0;
      fraction_low <= '0;
      carry_single <= 1'b0;
      carry_double <= 1'b0;
      load_upper <= 1'b0;
      fraction_high <= '0;
      chip_single <= 1'b0;
      chip_count <= '0;
      tap_mask <= '0;
      state <= '0;
    end else begin
      load_lower <= start;
      fraction_low <= low_double[15:0];
      carry_single <= low_single_carry;
      carry_double <= low_double[16];
      load_upper <= load_lower;
      fraction_high <= high_double[15:0];
      chip_single <= high_single_carry;
      chip_count <= high_double[17:16];
      if (load_lower) begin
        tap_mask <= (10'd1 << (taps[7:4] - 4'd1)) | (10'd1 << (taps[3:0] - 4'd1));
      end
      if (load_upper) begin
        state <= start_state;
      end else if (chip_count == 2'd1) begin
        state <= state_one;
      end else if (chip_count == 2'd2) begin
        state <= state_two;
      end
    end
  end

  // Tile delay lines, TILE_DELAY cycles from one tile to the next
  logic [3*TILE_DELAY-1:0][1:0] delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= {delay[3*TILE_DELAY-2:0], pair};
    end
  end

  assign replica[1:0] = pair;
  assign replica[3:2] = delay[TILE_DELAY-1];
  assign replica[5:4] = delay[2*TILE_DELAY-1];
  assign replica[7:6] = delay[3*TILE_DELAY-1];

endmodule
