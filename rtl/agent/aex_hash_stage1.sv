// First stage of the value hash: round 13, half rotation, round 17.
module aex_hash_stage1 (
  input  logic [63:0] value,
  input  logic [19:0] version,
  output logic [63:0] a_out,
  output logic [63:0] b_out
);

  logic [63:0] b_start;
  logic [63:0] a_round13;
  logic [63:0] b_round13;
  logic [63:0] a_round17;

  assign b_start = {version, 44'hB7E_1516_28AE};

  // ROUND 13
  assign a_round13 = value + b_start;
  assign b_round13 = {b_start[50:0], b_start[63:51]} ^ a_round13;

  // ROUND 17 AFTER HALF ROTATION
  assign a_round17 = {a_round13[31:0], a_round13[63:32]} + b_round13;
  assign b_out = {b_round13[46:0], b_round13[63:47]} ^ a_round17;
  assign a_out = a_round17;

endmodule
