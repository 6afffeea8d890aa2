// First stage of the value hash: round (13, 41), half rotation, round (17, 53).
module aex_hash_stage1 (
  input  logic [63:0] value,
  input  logic [19:0] version,
  output logic [63:0] a_out,
  output logic [63:0] b_out
);

  logic [63:0] b_start;
  logic [63:0] a_first;
  logic [63:0] b_first;
  logic [63:0] a_half;
  logic [63:0] a_second;

  // The version enters both ends of b, so that it reaches the low bits in the first round.
  assign b_start = {version, 44'hB7E_1516_28AE} ^ {44'd0, version};

  // ROUND 13, 41
  assign a_first = value + b_start;
  assign b_first = b_start ^ {a_first[50:0], a_first[63:51]} ^ {a_first[22:0], a_first[63:23]};

  // ROUND 17, 53 AFTER HALF ROTATION
  assign a_half = {a_first[31:0], a_first[63:32]};
  assign a_second = a_half + b_first;
  assign b_out = b_first ^ {a_second[46:0], a_second[63:47]} ^ {a_second[10:0], a_second[63:11]};
  assign a_out = a_second;

endmodule
