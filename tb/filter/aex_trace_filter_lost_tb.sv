// The top's lost-event count (TRACE_LOST) at its bound, on the trace filter alone.
//
// The interface description, section Register map, has TRACE_LOST stop at 0xFFFFFFFF. At most
// four events are lost in a cycle, so the testbench would need over 2^30 cycles of collisions
// to reach the bound, and the sign-off bench may not preload the count. This bench preloads it
// through a hierarchical reference, 12 below the bound, offers all five sources in every cycle
// of trace mode 3 (four losses a cycle) and checks that the count climbs by four a cycle, holds
// at 0xFFFFFFFF, and clears to the cycle's losses on a clearing write.
module aex_trace_filter_lost_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aex_pkg::*;

  localparam int SOURCES = NUM_PARTITIONS + 1;
  localparam logic [31:0] PRELOAD = 32'hFFFF_FFF3;

  logic                                   core_clk = 1'b0;
  logic                                   rst_n = 1'b0;
  logic [1:0]                             trace_mode = 2'd0;
  logic                                   lost_clear = 1'b0;
  logic [SOURCES-1:0]                     event_valid = '0;
  logic [SOURCES-1:0][EVENT_BITS-1:0]     event_data = '0;
  logic                                   trace_valid;
  logic [TRACE_BITS-1:0]                  trace_data;
  logic [31:0]                            lost_count;

  int failures = 0;

  aex_trace_filter u_filter (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .trace_mode (trace_mode),
    .lost_clear (lost_clear),
    .event_valid(event_valid),
    .event_data (event_data),
    .trace_valid(trace_valid),
    .trace_data (trace_data),
    .lost_count (lost_count)
  );

  always #0.5 core_clk = ~core_clk;

  task automatic expect_count(input logic [31:0] expected, input string where);
    if (lost_count !== expected) begin
      failures++;
      $display("ERROR lost count %h %s, expected %h", lost_count, where, expected);
    end
  endtask

  initial begin
    logic [31:0] expected;
    repeat (4) @(posedge core_clk);
    #0.1 rst_n = 1'b1;
    trace_mode = 2'd3;
    @(posedge core_clk);
    #0.1 expect_count(32'h0, "after reset");

    // preload, held across one edge with no event in flight
    force u_filter.lost_count_q = PRELOAD;
    @(posedge core_clk);
    #0.1 release u_filter.lost_count_q;
    expect_count(PRELOAD, "after the preload");

    // five sources every cycle: four losses each, counted one cycle later
    event_valid = '1;
    expected = PRELOAD;
    @(posedge core_clk);   // the input registers take the events
    @(posedge core_clk);   // the cycle's losses are noted
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge core_clk);
      #0.1;
      expected = (expected > 32'hFFFF_FFFB) ? 32'hFFFF_FFFF : expected + 32'd4;
      expect_count(expected, $sformatf("in collision cycle %0d", cycle));
    end
    expect_count(32'hFFFF_FFFF, "at the bound");

    // a clearing write keeps the losses of the cycle before it
    lost_clear = 1'b1;
    @(posedge core_clk);
    #0.1 lost_clear = 1'b0;
    expect_count(32'd4, "after a clearing write");
    event_valid = '0;
    repeat (3) @(posedge core_clk);
    #0.1 expect_count(32'd12, "after the last collisions");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
      $error("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #1000;
    $fatal(1, "BENCH FAIL no verdict after 1000 ns");
  end

endmodule
