module aex_top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aex_pkg::*;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real AHB_PERIOD_NS = 2.5;
  localparam real AHB_PHASE_NS = 0.37;
  localparam int CORE_RESET_EDGES = 3;  // the specification's minimum lengths
  localparam int AHB_RESET_EDGES = 4;
  localparam int CORE_SETTLE_EDGES = 6;  // pin first sampled low at edge 1, agent partitions reset at edge 6
  localparam int AHB_SETTLE_EDGES = 3;  // pin first sampled low at edge 1, bridge reset at edge 3
  localparam int RUN_EDGES = 80;  // past link_up, the response credits and the bridge's flush
  localparam int OUTPUTS = 23;

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_check = 1'b0;
  logic ahb_check = 1'b0;
  logic report = 1'b0;
  logic [OUTPUTS-1:0] failed;

  logic [3:0] mesh_req_valid;
  logic [3:0][REQ_BITS-1:0] mesh_req_data;
  logic [3:0] mesh_rsp_credit;
  logic [3:0] mesh_link_up;
  logic trace_valid;
  logic [TRACE_BITS-1:0] trace_data;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic [ALL_CHAINS-1:0] scan_out;

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(AHB_PHASE_NS);
    forever #(AHB_PERIOD_NS / 2) ahb_hclk = ~ahb_hclk;
  end

  // DUT
  // Every input but the resets is held at a known value from the start, with no transfer,
  // no credit, no response and scan off.
  aex_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .mesh0_req_valid  (mesh_req_valid[0]),
    .mesh0_req_data   (mesh_req_data[0]),
    .mesh0_req_credit (1'b0),
    .mesh0_rsp_valid  (1'b0),
    .mesh0_rsp_data   ('0),
    .mesh0_rsp_credit (mesh_rsp_credit[0]),
    .mesh0_link_up    (mesh_link_up[0]),
    .mesh1_req_valid  (mesh_req_valid[1]),
    .mesh1_req_data   (mesh_req_data[1]),
    .mesh1_req_credit (1'b0),
    .mesh1_rsp_valid  (1'b0),
    .mesh1_rsp_data   ('0),
    .mesh1_rsp_credit (mesh_rsp_credit[1]),
    .mesh1_link_up    (mesh_link_up[1]),
    .mesh2_req_valid  (mesh_req_valid[2]),
    .mesh2_req_data   (mesh_req_data[2]),
    .mesh2_req_credit (1'b0),
    .mesh2_rsp_valid  (1'b0),
    .mesh2_rsp_data   ('0),
    .mesh2_rsp_credit (mesh_rsp_credit[2]),
    .mesh2_link_up    (mesh_link_up[2]),
    .mesh3_req_valid  (mesh_req_valid[3]),
    .mesh3_req_data   (mesh_req_data[3]),
    .mesh3_req_credit (1'b0),
    .mesh3_rsp_valid  (1'b0),
    .mesh3_rsp_data   ('0),
    .mesh3_rsp_credit (mesh_rsp_credit[3]),
    .mesh3_link_up    (mesh_link_up[3]),
    .trace_valid      (trace_valid),
    .trace_data       (trace_data),
    .ahb_hclk         (ahb_hclk),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (1'b0),
    .ahb_haddr        ('0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'd0),
    .ahb_hwdata       ('0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // RESETS
  // The core reset is released between edges, as an asynchronous pin may be, and the AHB
  // reset just after an edge of its clock, as AHB-Lite requires.
  initial begin
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (AHB_RESET_EDGES) @(posedge ahb_hclk);
    #0.1;
    ahb_hresetn = 1'b1;
  end

  initial begin
    repeat (CORE_SETTLE_EDGES) @(posedge core_clk);
    core_check = 1'b1;
  end

  initial begin
    repeat (AHB_SETTLE_EDGES) @(posedge ahb_hclk);
    ahb_check = 1'b1;
  end

  // OUTPUTS
  aex_reset_monitor #(
    .NAME   ("mesh0_req_valid"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh0_req_valid (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_req_valid[0]),
    .failed(failed[0])
  );

  aex_reset_monitor #(
    .NAME   ("mesh0_req_data"),
    .CONTROL(1'b0),
    .WIDTH  (REQ_BITS)
  ) u_mesh0_req_data (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_req_data[0]),
    .failed(failed[1])
  );

  aex_reset_monitor #(
    .NAME   ("mesh0_rsp_credit"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh0_rsp_credit (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_rsp_credit[0]),
    .failed(failed[2])
  );

  aex_reset_monitor #(
    .NAME   ("mesh0_link_up"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh0_link_up (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_link_up[0]),
    .failed(failed[3])
  );

  aex_reset_monitor #(
    .NAME   ("mesh1_req_valid"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh1_req_valid (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_req_valid[1]),
    .failed(failed[4])
  );

  aex_reset_monitor #(
    .NAME   ("mesh1_req_data"),
    .CONTROL(1'b0),
    .WIDTH  (REQ_BITS)
  ) u_mesh1_req_data (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_req_data[1]),
    .failed(failed[5])
  );

  aex_reset_monitor #(
    .NAME   ("mesh1_rsp_credit"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh1_rsp_credit (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_rsp_credit[1]),
    .failed(failed[6])
  );

  aex_reset_monitor #(
    .NAME   ("mesh1_link_up"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh1_link_up (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_link_up[1]),
    .failed(failed[7])
  );

  aex_reset_monitor #(
    .NAME   ("mesh2_req_valid"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh2_req_valid (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_req_valid[2]),
    .failed(failed[8])
  );

  aex_reset_monitor #(
    .NAME   ("mesh2_req_data"),
    .CONTROL(1'b0),
    .WIDTH  (REQ_BITS)
  ) u_mesh2_req_data (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_req_data[2]),
    .failed(failed[9])
  );

  aex_reset_monitor #(
    .NAME   ("mesh2_rsp_credit"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh2_rsp_credit (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_rsp_credit[2]),
    .failed(failed[10])
  );

  aex_reset_monitor #(
    .NAME   ("mesh2_link_up"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh2_link_up (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_link_up[2]),
    .failed(failed[11])
  );

  aex_reset_monitor #(
    .NAME   ("mesh3_req_valid"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh3_req_valid (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_req_valid[3]),
    .failed(failed[12])
  );

  aex_reset_monitor #(
    .NAME   ("mesh3_req_data"),
    .CONTROL(1'b0),
    .WIDTH  (REQ_BITS)
  ) u_mesh3_req_data (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_req_data[3]),
    .failed(failed[13])
  );

  aex_reset_monitor #(
    .NAME   ("mesh3_rsp_credit"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh3_rsp_credit (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_rsp_credit[3]),
    .failed(failed[14])
  );

  aex_reset_monitor #(
    .NAME   ("mesh3_link_up"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_mesh3_link_up (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (mesh_link_up[3]),
    .failed(failed[15])
  );

  aex_reset_monitor #(
    .NAME   ("trace_valid"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_trace_valid (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (trace_valid),
    .failed(failed[16])
  );

  aex_reset_monitor #(
    .NAME   ("trace_data"),
    .CONTROL(1'b0),
    .WIDTH  (TRACE_BITS)
  ) u_trace_data (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (trace_data),
    .failed(failed[17])
  );

  aex_reset_monitor #(
    .NAME   ("ahb_hrdata"),
    .CONTROL(1'b0),
    .WIDTH  (32)
  ) u_ahb_hrdata (
    .clock (ahb_hclk),
    .check (ahb_check),
    .report(report),
    .value (ahb_hrdata),
    .failed(failed[18])
  );

  aex_reset_monitor #(
    .NAME   ("ahb_hreadyout"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_ahb_hreadyout (
    .clock (ahb_hclk),
    .check (ahb_check),
    .report(report),
    .value (ahb_hreadyout),
    .failed(failed[19])
  );

  aex_reset_monitor #(
    .NAME   ("ahb_hresp"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_ahb_hresp (
    .clock (ahb_hclk),
    .check (ahb_check),
    .report(report),
    .value (ahb_hresp),
    .failed(failed[20])
  );

  aex_reset_monitor #(
    .NAME   ("irq"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_irq (
    .clock (ahb_hclk),
    .check (ahb_check),
    .report(report),
    .value (irq),
    .failed(failed[21])
  );

  aex_reset_monitor #(
    .NAME   ("scan_out"),
    .CONTROL(1'b1),
    .WIDTH  (ALL_CHAINS)
  ) u_scan_out (
    .clock (core_clk),
    .check (core_check),
    .report(report),
    .value (scan_out),
    .failed(failed[22])
  );

  // VERDICT
  initial begin
    wait (core_rst_n && ahb_hresetn);
    repeat (RUN_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    report = 1'b1;
    #0.01;
    if (failed == '0) begin
      $display("RESET SIM PASS aex_top outputs %0d", OUTPUTS);
    end else begin
      $error("RESET SIM FAIL aex_top %0d of %0d outputs", $countones(failed), OUTPUTS);
    end
    $finish;
  end

endmodule
