// Second stage of the value hash: half rotation, round (29, 7), and the output fold.
module aex_hash_stage2 (
  input  logic [63:0] a_in,
  input  logic [63:0] b_in,
  output logic [63:0] hash
);

  logic [63:0] a_half;
  logic [63:0] a_third;
  logic [63:0] b_third;

  // ROUND 29, 7 AFTER HALF ROTATION
  assign a_half = {a_in[31:0], a_in[63:32]};
  assign a_third = a_half + b_in;
  assign b_third = b_in ^ {a_third[34:0], a_third[63:35]} ^ {a_third[56:0], a_third[63:57]};

  // OUTPUT FOLD
  assign hash = a_third ^ b_third;

endmodule
