module aex_checker_scan_tb;

  import aex_pkg::*;

  logic clock;
  logic [CHECKER_CHAINS-1:0] scan_in;
  logic [CHECKER_CHAINS-1:0] scan_out;

  aex_scan_driver #(
    .CHAINS(CHECKER_CHAINS)
  ) u_driver (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  aex_checker dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cmp0_valid  (1'b0),
    .cmp0_data   ('0),
    .cmp0_credit (),
    .cmp1_valid  (1'b0),
    .cmp1_data   ('0),
    .cmp1_credit (),
    .cmp2_valid  (1'b0),
    .cmp2_data   ('0),
    .cmp2_credit (),
    .cmp3_valid  (1'b0),
    .cmp3_data   ('0),
    .cmp3_credit (),
    .run_phase   (3'd0),
    .clear_done  (),
    .idle        (),
    .compare_done(),
    .compare_pass(),
    .rb_req      (1'b0),
    .rb_write    (1'b0),
    .rb_addr     ('0),
    .rb_wdata    ('0),
    .rb_ack      (),
    .rb_error    (),
    .rb_rdata    (),
    .trace_mode  (2'd0),
    .trace_bank  (2'd0),
    .trace_agent (4'd0),
    .ev_valid    (),
    .ev_data     ()
  );

endmodule
