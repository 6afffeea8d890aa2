module aex_agent_scan_tb;

  import aex_pkg::*;

  logic clock;
  logic [AGENT_CHAINS-1:0] scan_in;
  logic [AGENT_CHAINS-1:0] scan_out;

  aex_scan_driver #(
    .CHAINS(AGENT_CHAINS)
  ) u_driver (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  aex_agent dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .part_id      (2'd0),
    .link_up      (1'b0),
    .req_valid    (),
    .req_data     (),
    .req_credit   (1'b0),
    .rsp_valid    (1'b0),
    .rsp_data     ('0),
    .rsp_credit   (),
    .cmp_valid    (),
    .cmp_data     (),
    .cmp_credit   ('0),
    .run_phase    (3'd0),
    .init_done    (),
    .run_done     (),
    .drained      (),
    .readback_done(),
    .ort_busy     (),
    .rb_req       (1'b0),
    .rb_write     (1'b0),
    .rb_addr      ('0),
    .rb_wdata     ('0),
    .rb_ack       (),
    .rb_error     (),
    .rb_rdata     (),
    .trace_mode   (2'd0),
    .trace_bank   (2'd0),
    .trace_agent  (4'd0),
    .ev_valid     (),
    .ev_data      ()
  );

endmodule
