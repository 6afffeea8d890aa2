// Second stage of the value hash: half rotation and round 29.
module aex_hash_stage2 (
  input  logic [63:0] a_in,
  input  logic [63:0] b_in,
  output logic [63:0] hash
);

  logic [63:0] a_round29;

  assign a_round29 = {a_in[31:0], a_in[63:32]} + b_in;
  assign hash = {b_in[34:0], b_in[63:35]} ^ a_round29;

endmodule
