module aex_agent_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aex_pkg::*;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam int RESET_EDGES = 2;  // every destination sees at least two reset cycles
  localparam int SETTLE_EDGES = 2;  // the entry register delays the reset by one edge
  localparam int RUN_EDGES = 40;
  localparam int OUTPUTS = 16;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic check = 1'b0;
  logic report = 1'b0;
  logic [OUTPUTS-1:0] failed;

  logic req_valid;
  logic [REQ_BITS-1:0] req_data;
  logic rsp_credit;
  logic cmp_valid;
  logic [CMP_BITS-1:0] cmp_data;
  logic init_done;
  logic run_done;
  logic drained;
  logic readback_done;
  logic [AGENTS_PER_PARTITION*ORT_DEPTH-1:0] ort_busy;
  logic rb_ack;
  logic rb_error;
  logic [31:0] rb_rdata;
  logic ev_valid;
  logic [EVENT_BITS-1:0] ev_data;
  logic [AGENT_CHAINS-1:0] scan_out;

  // CLOCK
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // DUT
  // Every input but the reset is held at a known value from the start, with the phase IDLE,
  // no traffic, no register access and scan off.
  aex_agent dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .part_id       (2'd1),
    .link_up       (1'b0),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_credit    (1'b0),
    .rsp_valid     (1'b0),
    .rsp_data      ('0),
    .rsp_credit    (rsp_credit),
    .cmp_valid     (cmp_valid),
    .cmp_data      (cmp_data),
    .cmp_credit    ('0),
    .run_phase     (PHASE_IDLE),
    .init_done     (init_done),
    .run_done      (run_done),
    .drained       (drained),
    .readback_done (readback_done),
    .ort_busy      (ort_busy),
    .rb_req        (1'b0),
    .rb_write      (1'b0),
    .rb_addr       ('0),
    .rb_wdata      ('0),
    .rb_ack        (rb_ack),
    .rb_error      (rb_error),
    .rb_rdata      (rb_rdata),
    .trace_mode    (2'd0),
    .trace_bank    (2'd0),
    .trace_agent   (4'd0),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data)
  );

  // RESET
  // The partition's reset input is synchronous, so it is released just after an edge.
  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge core_clk);
    check = 1'b1;
  end

  // OUTPUTS
  aex_reset_monitor #(
    .NAME   ("req_valid"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_req_valid (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (req_valid),
    .failed(failed[0])
  );

  aex_reset_monitor #(
    .NAME   ("req_data"),
    .CONTROL(1'b0),
    .WIDTH  (REQ_BITS)
  ) u_req_data (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (req_data),
    .failed(failed[1])
  );

  aex_reset_monitor #(
    .NAME   ("rsp_credit"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_rsp_credit (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (rsp_credit),
    .failed(failed[2])
  );

  aex_reset_monitor #(
    .NAME   ("cmp_valid"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_cmp_valid (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (cmp_valid),
    .failed(failed[3])
  );

  aex_reset_monitor #(
    .NAME   ("cmp_data"),
    .CONTROL(1'b0),
    .WIDTH  (CMP_BITS)
  ) u_cmp_data (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (cmp_data),
    .failed(failed[4])
  );

  aex_reset_monitor #(
    .NAME   ("init_done"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_init_done (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (init_done),
    .failed(failed[5])
  );

  aex_reset_monitor #(
    .NAME   ("run_done"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_run_done (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (run_done),
    .failed(failed[6])
  );

  aex_reset_monitor #(
    .NAME   ("drained"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_drained (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (drained),
    .failed(failed[7])
  );

  aex_reset_monitor #(
    .NAME   ("readback_done"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_readback_done (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (readback_done),
    .failed(failed[8])
  );

  aex_reset_monitor #(
    .NAME   ("ort_busy"),
    .CONTROL(1'b1),
    .WIDTH  (AGENTS_PER_PARTITION*ORT_DEPTH)
  ) u_ort_busy (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (ort_busy),
    .failed(failed[9])
  );

  aex_reset_monitor #(
    .NAME   ("rb_ack"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_rb_ack (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (rb_ack),
    .failed(failed[10])
  );

  aex_reset_monitor #(
    .NAME   ("rb_error"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_rb_error (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (rb_error),
    .failed(failed[11])
  );

  aex_reset_monitor #(
    .NAME   ("rb_rdata"),
    .CONTROL(1'b0),
    .WIDTH  (32)
  ) u_rb_rdata (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (rb_rdata),
    .failed(failed[12])
  );

  aex_reset_monitor #(
    .NAME   ("ev_valid"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_ev_valid (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (ev_valid),
    .failed(failed[13])
  );

  aex_reset_monitor #(
    .NAME   ("ev_data"),
    .CONTROL(1'b0),
    .WIDTH  (EVENT_BITS)
  ) u_ev_data (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (ev_data),
    .failed(failed[14])
  );

  aex_reset_monitor #(
    .NAME   ("scan_out"),
    .CONTROL(1'b1),
    .WIDTH  (AGENT_CHAINS)
  ) u_scan_out (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (scan_out),
    .failed(failed[15])
  );

  // VERDICT
  initial begin
    wait (core_rst_n);
    repeat (RUN_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    report = 1'b1;
    #0.01;
    if (failed == '0) begin
      $display("RESET SIM PASS aex_agent outputs %0d", OUTPUTS);
    end else begin
      $error("RESET SIM FAIL aex_agent %0d of %0d outputs", $countones(failed), OUTPUTS);
    end
    $finish;
  end

endmodule
