module aex_top_scan_tb;

  import aex_pkg::*;

  logic clock;
  logic [ALL_CHAINS-1:0] scan_in;
  logic [ALL_CHAINS-1:0] scan_out;

  aex_scan_driver #(
    .CHAINS(ALL_CHAINS)
  ) u_driver (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift together at the scan rate, since every chain holds flops of one clock.
  aex_top dut (
    .core_clk         (clock),
    .core_rst_n       (1'b1),
    .mesh0_req_valid  (),
    .mesh0_req_data   (),
    .mesh0_req_credit (1'b0),
    .mesh0_rsp_valid  (1'b0),
    .mesh0_rsp_data   ('0),
    .mesh0_rsp_credit (),
    .mesh0_link_up    (),
    .mesh1_req_valid  (),
    .mesh1_req_data   (),
    .mesh1_req_credit (1'b0),
    .mesh1_rsp_valid  (1'b0),
    .mesh1_rsp_data   ('0),
    .mesh1_rsp_credit (),
    .mesh1_link_up    (),
    .mesh2_req_valid  (),
    .mesh2_req_data   (),
    .mesh2_req_credit (1'b0),
    .mesh2_rsp_valid  (1'b0),
    .mesh2_rsp_data   ('0),
    .mesh2_rsp_credit (),
    .mesh2_link_up    (),
    .mesh3_req_valid  (),
    .mesh3_req_data   (),
    .mesh3_req_credit (1'b0),
    .mesh3_rsp_valid  (1'b0),
    .mesh3_rsp_data   ('0),
    .mesh3_rsp_credit (),
    .mesh3_link_up    (),
    .trace_valid      (),
    .trace_data       (),
    .ahb_hclk         (clock),
    .ahb_hresetn      (1'b1),
    .ahb_hsel         (1'b0),
    .ahb_haddr        ('0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'd0),
    .ahb_hwdata       ('0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .irq              (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
