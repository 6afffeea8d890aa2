// Operation generator LFSR: Galois form, 32 steps per draw.
module aex_agent_lfsr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] seed,
  input  logic        advance,
  output logic [31:0] state,
  output logic [31:0] leap
);

  // x^32 + x^22 + x^2 + x + 1, shifted towards bit 0
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic [31:0] state_q;

  // A whole new word per draw, so the fields of one draw are not shifted copies of the last.
  always_comb begin
    leap = state_q;
    for (int step = 0; step < 32; step++) begin
      leap = {1'b0, leap[31:1]} ^ (leap[0] ? TAPS : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= 32'd1;
    end else if (load) begin
      state_q <= seed;
    end else if (advance) begin
      state_q <= leap;
    end
  end

  assign state = state_q;

endmodule
