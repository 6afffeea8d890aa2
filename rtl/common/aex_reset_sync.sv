// Reset synchronizer: asynchronous pin in, synchronous active-low reset out.
module aex_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Scan flops have no asynchronous reset, so the pin is sampled like data and both
  // assertion and release reach the logic two cycles late. In test mode the pin drives
  // the reset directly.
  always_ff @(posedge clk) begin
    stage1_q <= async_rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_n = test_mode ? async_rst_n : stage2_q;

endmodule
