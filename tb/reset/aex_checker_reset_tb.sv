module aex_checker_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aex_pkg::*;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam int RESET_EDGES = 2;  // every destination sees at least two reset cycles
  localparam int SETTLE_EDGES = 1;
  localparam int RUN_EDGES = 40;
  localparam int OUTPUTS = 14;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic check = 1'b0;
  logic report = 1'b0;
  logic [OUTPUTS-1:0] failed;

  logic [NUM_BANKS-1:0] cmp0_credit;
  logic [NUM_BANKS-1:0] cmp1_credit;
  logic [NUM_BANKS-1:0] cmp2_credit;
  logic [NUM_BANKS-1:0] cmp3_credit;
  logic clear_done;
  logic idle;
  logic compare_done;
  logic compare_pass;
  logic rb_ack;
  logic rb_error;
  logic [31:0] rb_rdata;
  logic ev_valid;
  logic [EVENT_BITS-1:0] ev_data;
  logic [CHECKER_CHAINS-1:0] scan_out;

  // CLOCK
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // DUT
  // Every input but the reset is held at a known value from the start, with the phase IDLE,
  // no traffic, no register access and scan off.
  aex_checker dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .cmp0_valid   (1'b0),
    .cmp0_data    ('0),
    .cmp0_credit  (cmp0_credit),
    .cmp1_valid   (1'b0),
    .cmp1_data    ('0),
    .cmp1_credit  (cmp1_credit),
    .cmp2_valid   (1'b0),
    .cmp2_data    ('0),
    .cmp2_credit  (cmp2_credit),
    .cmp3_valid   (1'b0),
    .cmp3_data    ('0),
    .cmp3_credit  (cmp3_credit),
    .run_phase    (PHASE_IDLE),
    .clear_done   (clear_done),
    .idle         (idle),
    .compare_done (compare_done),
    .compare_pass (compare_pass),
    .rb_req       (1'b0),
    .rb_write     (1'b0),
    .rb_addr      ('0),
    .rb_wdata     ('0),
    .rb_ack       (rb_ack),
    .rb_error     (rb_error),
    .rb_rdata     (rb_rdata),
    .trace_mode   (2'd0),
    .trace_bank   (2'd0),
    .trace_agent  (4'd0),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data)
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
    .NAME   ("cmp0_credit"),
    .CONTROL(1'b1),
    .WIDTH  (NUM_BANKS)
  ) u_cmp0_credit (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (cmp0_credit),
    .failed(failed[0])
  );

  aex_reset_monitor #(
    .NAME   ("cmp1_credit"),
    .CONTROL(1'b1),
    .WIDTH  (NUM_BANKS)
  ) u_cmp1_credit (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (cmp1_credit),
    .failed(failed[1])
  );

  aex_reset_monitor #(
    .NAME   ("cmp2_credit"),
    .CONTROL(1'b1),
    .WIDTH  (NUM_BANKS)
  ) u_cmp2_credit (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (cmp2_credit),
    .failed(failed[2])
  );

  aex_reset_monitor #(
    .NAME   ("cmp3_credit"),
    .CONTROL(1'b1),
    .WIDTH  (NUM_BANKS)
  ) u_cmp3_credit (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (cmp3_credit),
    .failed(failed[3])
  );

  aex_reset_monitor #(
    .NAME   ("clear_done"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_clear_done (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (clear_done),
    .failed(failed[4])
  );

  aex_reset_monitor #(
    .NAME   ("idle"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_idle (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (idle),
    .failed(failed[5])
  );

  aex_reset_monitor #(
    .NAME   ("compare_done"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_compare_done (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (compare_done),
    .failed(failed[6])
  );

  aex_reset_monitor #(
    .NAME   ("compare_pass"),
    .CONTROL(1'b1),
    .WIDTH  (1)
  ) u_compare_pass (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (compare_pass),
    .failed(failed[7])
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
    .failed(failed[8])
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
    .failed(failed[9])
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
    .failed(failed[10])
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
    .failed(failed[11])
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
    .failed(failed[12])
  );

  aex_reset_monitor #(
    .NAME   ("scan_out"),
    .CONTROL(1'b1),
    .WIDTH  (CHECKER_CHAINS)
  ) u_scan_out (
    .clock (core_clk),
    .check (check),
    .report(report),
    .value (scan_out),
    .failed(failed[13])
  );

  // VERDICT
  initial begin
    wait (core_rst_n);
    repeat (RUN_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    report = 1'b1;
    #0.01;
    if (failed == '0) begin
      $display("RESET SIM PASS aex_checker outputs %0d", OUTPUTS);
    end else begin
      $error("RESET SIM FAIL aex_checker %0d of %0d outputs", $countones(failed), OUTPUTS);
    end
    $finish;
  end

endmodule
