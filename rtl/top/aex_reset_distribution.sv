// Core reset synchronizer followed by two pipeline stages for every destination.
module aex_reset_distribution #(
  parameter int COPIES = 11
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n
);

  logic              synchronized_rst_n;
  logic [COPIES-1:0] stage1_q;
  logic [COPIES-1:0] stage2_q;

  aex_reset_sync u_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (synchronized_rst_n)
  );

  // PIPELINE
  // Each copy keeps both of its stages so that placement can spread them along the
  // strip; every copy has the same latency, so all destinations leave reset together.
  always_ff @(posedge core_clk) begin
    stage1_q <= {COPIES{synchronized_rst_n}};
    stage2_q <= stage1_q;
  end

  assign rst_n = stage2_q;

endmodule
