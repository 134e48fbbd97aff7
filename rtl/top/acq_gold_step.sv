// One chip step of the C/A code's G1 and G2 registers
module acq_gold_step (
  input  logic [19:0] state,
  output logic [19:0] next_state
);

  // state is {G2, G1}, and stage n of each register is bit n - 1
  logic [9:0] g1;
  logic [9:0] g2;

  assign g1 = state[9:0];
  assign g2 = state[19:10];

  assign next_state[9:0] = {g1[8:0], g1[2] ^ g1[9]};
  assign next_state[19:10] = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};

endmodule
