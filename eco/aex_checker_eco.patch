diff --git a/doc/interface.rst b/doc/interface.rst
index 56b249e..c1377c0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -887,8 +887,10 @@ Block 1, byte addresses 0x100 to 0x1FF. Counters are cleared at CLEAR unless not
    * - 0x20
      - TRACE_LOST
      - RO, write clears
-     - mismatch events lost in the checker, not cleared at CLEAR. A loss in the cycle of a clearing
-       write is not counted
+     - mismatch events lost in the checker, not cleared at CLEAR. A clearing write loads the losses
+       of its own cycle, the cycle in which its request is at the checker's register port, as the
+       top's TRACE_LOST counts a loss in the cycle of its clear. A loss falls five cycles after its
+       READBACK completion is at the checker's stream port
    * - 0x40 + 4a
      - FAILED[a]
      - RO
diff --git a/model/aex_model/checker.py b/model/aex_model/checker.py
index 8717332..d577161 100644
--- a/model/aex_model/checker.py
+++ b/model/aex_model/checker.py
@@ -50,3 +50,18 @@ class Checker:
                 result.first_fail_word = word
                 result.first_fail_sum = sum_bad
                 result.first_fail_signature = signature_bad
+
+
+class TraceLostCounter:
+    """The checker's TRACE_LOST register, stepped once a core clock cycle."""
+
+    def __init__(self):
+        self.count = 0
+
+    def step(self, lost, clear=False):
+        # A clearing write loads the losses of its own cycle.
+        if clear:
+            self.count = lost
+        else:
+            self.count = (self.count + lost) & 0xFFFFFFFF
+        return self.count
diff --git a/model/tests/test_trace_lost.py b/model/tests/test_trace_lost.py
new file mode 100644
index 0000000..f8630d1
--- /dev/null
+++ b/model/tests/test_trace_lost.py
@@ -0,0 +1,23 @@
+import pytest
+
+from aex_model.checker import TraceLostCounter
+
+
+@pytest.mark.parametrize("lost", [0, 1, 2, 3])
+def test_clear_keeps_losses_of_its_cycle(lost):
+    counter = TraceLostCounter()
+    counter.step(2)
+    assert counter.step(lost, clear=True) == lost
+
+
+def test_losses_either_side_of_a_clear():
+    counter = TraceLostCounter()
+    for lost, clear in [(1, False), (2, False), (2, True), (1, False), (0, False)]:
+        counter.step(lost, clear)
+    assert counter.count == 3
+
+
+def test_count_wraps_at_32_bits():
+    counter = TraceLostCounter()
+    counter.count = 0xFFFFFFFF
+    assert counter.step(2) == 1
diff --git a/rtl/checker/aex_checker_regs.sv b/rtl/checker/aex_checker_regs.sv
index eea3f0b..b39db38 100644
--- a/rtl/checker/aex_checker_regs.sv
+++ b/rtl/checker/aex_checker_regs.sv
@@ -154,9 +154,12 @@ module aex_checker_regs
     end
   end
 
+  // A clearing write keeps the losses of its own cycle.
   always_ff @(posedge lost_clk) begin
-    if (!rst_n || trace_lost_clear) begin
+    if (!rst_n) begin
       trace_lost_count <= '0;
+    end else if (trace_lost_clear) begin
+      trace_lost_count <= 32'(trace_lost);
     end else begin
       trace_lost_count <= trace_lost_count + 32'(trace_lost);
     end
diff --git a/tb/aex_checker_trace_lost_tb.sv b/tb/aex_checker_trace_lost_tb.sv
new file mode 100644
index 0000000..813b088
--- /dev/null
+++ b/tb/aex_checker_trace_lost_tb.sv
@@ -0,0 +1,329 @@
+module aex_checker_trace_lost_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import aex_pkg::*;
+
+  localparam real DRIVE_DELAY_NS = 0.1;
+  localparam int RESET_EDGES = 4;
+  localparam int PHASE_EDGES = 12;
+  localparam int CLEAR_LIMIT = 400;
+  localparam int GROUP_CYCLES = 40;
+  localparam int ACK_CYCLES = 2;
+  localparam int ACK_LIMIT = 8;
+  localparam int CYCLE_LIMIT = 4000;
+  localparam logic [RB_ADDR_BITS-1:0] TRACE_LOST_ADDRESS = 6'h08;  // byte offset 0x20
+  localparam logic [ROW_BITS-1:0] ROW = 7'd5;
+
+  // A completion at the checker's port in cycle 4 is compared in cycle 9, so its loss falls in
+  // the fifth cycle after the one in which it is driven. A write's cycle is the one in which its
+  // rb_req is at the port.
+  localparam int LOSS_CYCLE = 5;
+
+  real core_period_ns = 0.909;
+  logic core_clk = 1'b0;
+  logic core_rst_n = 1'b0;
+  logic [2:0] run_phase = PHASE_IDLE;
+  logic [1:0] trace_mode = 2'd0;
+  logic [NUM_PARTITIONS-1:0] cmp_valid = '0;
+  logic [NUM_PARTITIONS-1:0][CMP_BITS-1:0] cmp_data = '0;
+  logic [NUM_PARTITIONS-1:0][NUM_BANKS-1:0] cmp_credit;
+  logic rb_req = 1'b0;
+  logic rb_write = 1'b0;
+  logic [RB_ADDR_BITS-1:0] rb_addr = '0;
+  logic [31:0] rb_wdata = '0;
+  logic rb_ack;
+  logic rb_error;
+  logic [31:0] rb_rdata;
+  logic clear_done;
+  logic idle;
+  logic compare_done;
+  logic compare_pass;
+  logic ev_valid;
+  logic [EVENT_BITS-1:0] ev_data;
+  logic [CHECKER_CHAINS-1:0] scan_out;
+
+  int cycle = 0;
+  int failures = 0;
+  int cases = 0;
+
+  // CLOCK
+  initial begin
+    real half_ns;
+    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
+      core_period_ns = 0.909;
+    end
+    half_ns = $rtoi(core_period_ns * 500.0) / 1000.0;
+    forever begin
+      #(half_ns) core_clk = 1'b1;
+      #(core_period_ns - half_ns) core_clk = 1'b0;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    cycle <= cycle + 1;
+  end
+
+  // DUT
+  aex_checker dut (
+    .core_clk     (core_clk),
+    .core_rst_n   (core_rst_n),
+    .scan_en      (1'b0),
+    .test_mode    (1'b0),
+    .scan_in      ('0),
+    .scan_out     (scan_out),
+    .cmp0_valid   (cmp_valid[0]),
+    .cmp0_data    (cmp_data[0]),
+    .cmp0_credit  (cmp_credit[0]),
+    .cmp1_valid   (cmp_valid[1]),
+    .cmp1_data    (cmp_data[1]),
+    .cmp1_credit  (cmp_credit[1]),
+    .cmp2_valid   (cmp_valid[2]),
+    .cmp2_data    (cmp_data[2]),
+    .cmp2_credit  (cmp_credit[2]),
+    .cmp3_valid   (cmp_valid[3]),
+    .cmp3_data    (cmp_data[3]),
+    .cmp3_credit  (cmp_credit[3]),
+    .run_phase    (run_phase),
+    .clear_done   (clear_done),
+    .idle         (idle),
+    .compare_done (compare_done),
+    .compare_pass (compare_pass),
+    .rb_req       (rb_req),
+    .rb_write     (rb_write),
+    .rb_addr      (rb_addr),
+    .rb_wdata     (rb_wdata),
+    .rb_ack       (rb_ack),
+    .rb_error     (rb_error),
+    .rb_rdata     (rb_rdata),
+    .trace_mode   (trace_mode),
+    .trace_bank   (2'd0),
+    .trace_agent  (4'd0),
+    .ev_valid     (ev_valid),
+    .ev_data      (ev_data)
+  );
+
+  // MONITORS
+  // Outputs are sampled in the middle of the cycle, clear of the edge.
+  int acks = 0;
+  int ack_cycle = 0;
+  logic [31:0] ack_data = '0;
+  int events = 0;
+  logic [EVENT_BITS-1:0] event_data = '0;
+  int bus_errors = 0;
+  logic [NUM_PARTITIONS-1:0][NUM_BANKS-1:0][15:0] returned = '0;
+
+  always @(negedge core_clk) begin
+    if (core_rst_n) begin
+      if (rb_ack === 1'b1) begin
+        acks <= acks + 1;
+        ack_cycle <= cycle;
+        ack_data <= rb_rdata;
+        if (rb_error !== 1'b0) begin
+          $display("ERROR register bus error response in cycle %0d", cycle);
+          bus_errors <= bus_errors + 1;
+        end
+      end
+      if (ev_valid === 1'b1) begin
+        events <= events + 1;
+        event_data <= ev_data;
+      end
+      for (int p = 0; p < NUM_PARTITIONS; p++) begin
+        for (int b = 0; b < NUM_BANKS; b++) begin
+          if (cmp_credit[p][b] === 1'b1) begin
+            returned[p][b] <= returned[p][b] + 1;
+          end
+        end
+      end
+    end
+  end
+
+  // STIMULUS HELPERS
+  logic [NUM_PARTITIONS-1:0][NUM_BANKS-1:0][15:0] sent = '0;
+  logic [2:0] run_phase_order [4] = '{PHASE_INIT, PHASE_RUN, PHASE_DRAIN, PHASE_READBACK};
+
+  task automatic next_cycle();
+    @(posedge core_clk);
+    #DRIVE_DELAY_NS;
+  endtask
+
+  function automatic void fail(input string text);
+    failures++;
+    $display("ERROR %s", text);
+  endfunction
+
+  // A READBACK load whose delta differs from the zeroed bank's sum, so its word mismatches.
+  task automatic send_mismatch(input int stream, input int bank);
+    logic [CMP_BITS-1:0] data;
+    if (int'(sent[stream][bank]) - int'(returned[stream][bank]) >= BANK_QUEUE_DEPTH) begin
+      $fatal(1, "stream %0d holds no credit for bank %0d", stream, bank);
+    end
+    data = '0;
+    data[CMP_WORD_LSB +: WORD_BITS] = {ROW, 2'(bank)};
+    data[CMP_AGENT_LSB +: 4] = 4'(4 * stream + 1);
+    data[CMP_OP_LSB +: 3] = OP_LOAD;
+    data[CMP_SUCCESS_BIT] = 1'b1;
+    data[CMP_READBACK_BIT] = 1'b1;
+    data[CMP_DELTA_LSB +: 64] = 64'(bank + 1);
+    cmp_valid[stream] = 1'b1;
+    cmp_data[stream] = data;
+    sent[stream][bank]++;
+  endtask
+
+  task automatic clear_request();
+    rb_req = 1'b1;
+    rb_write = 1'b1;
+    rb_addr = TRACE_LOST_ADDRESS;
+    rb_wdata = 32'hFFFF_FFFF;
+  endtask
+
+  task automatic idle_inputs();
+    cmp_valid = '0;
+    rb_req = 1'b0;
+    rb_write = 1'b0;
+    rb_wdata = '0;
+  endtask
+
+  task automatic wait_ack(input string name, input int request_cycle, input int acks_before);
+    for (int waited = 0; waited < ACK_LIMIT && acks == acks_before; waited++) begin
+      next_cycle();
+    end
+    if (acks != acks_before + 1) begin
+      fail($sformatf("%s got %0d acknowledges", name, acks - acks_before));
+    end else if (ack_cycle != request_cycle + ACK_CYCLES) begin
+      fail($sformatf("%s acknowledged %0d cycles after the request", name, ack_cycle - request_cycle));
+    end
+  endtask
+
+  task automatic clear_trace_lost(input string name);
+    int request_cycle;
+    int acks_before;
+    acks_before = acks;
+    request_cycle = cycle;
+    clear_request();
+    next_cycle();
+    idle_inputs();
+    wait_ack(name, request_cycle, acks_before);
+  endtask
+
+  task automatic check_trace_lost(input string name, input logic [31:0] expected);
+    int request_cycle;
+    int acks_before;
+    acks_before = acks;
+    request_cycle = cycle;
+    rb_req = 1'b1;
+    rb_write = 1'b0;
+    rb_addr = TRACE_LOST_ADDRESS;
+    next_cycle();
+    idle_inputs();
+    wait_ack(name, request_cycle, acks_before);
+    cases++;
+    if (ack_data !== expected) begin
+      fail($sformatf("TRACE_LOST %s expected %0d read %0d", name, expected, ack_data));
+    end else begin
+      $display("TRACE_LOST %s reads %0d", name, ack_data);
+    end
+  endtask
+
+  // Banks 0 to banks - 1 mismatch in one cycle, each from its own stream. A clearing write, if
+  // asked for, goes out clear_offset cycles from the losses' cycle.
+  task automatic mismatch_group(input string name, input int banks, input bit clear, input int clear_offset);
+    int events_before;
+    events_before = events;
+    for (int step = 0; step < GROUP_CYCLES; step++) begin
+      if (step == 0) begin
+        for (int bank = 0; bank < banks; bank++) begin
+          send_mismatch(bank, bank);
+        end
+      end
+      if (clear && step == LOSS_CYCLE + clear_offset) begin
+        clear_request();
+      end
+      next_cycle();
+      idle_inputs();
+    end
+
+    // only bank 0's event comes out, with its word and code bit 0
+    if (events != events_before + 1) begin
+      fail($sformatf("%s gave %0d mismatch events, expected 1", name, events - events_before));
+    end else if (event_data[52:44] !== {ROW, 2'd0} || event_data[60] !== 1'b1) begin
+      fail($sformatf("%s event %h does not name bank 0's word with a sum mismatch", name, event_data));
+    end
+  endtask
+
+  // CASES
+  // Each case starts from a count of one, so that a clear that is missed or late shows.
+  task automatic loss_case(input string name, input int losses, input int clear_offset);
+    logic [31:0] expected;
+    clear_trace_lost({name, ", first clear"});
+    check_trace_lost({name, ", after the first clear"}, 32'd0);
+    mismatch_group({name, ", one loss ahead"}, 2, 1'b0, 0);
+    check_trace_lost({name, ", one loss ahead"}, 32'd1);
+    mismatch_group(name, losses + 1, 1'b1, clear_offset);
+    expected = clear_offset <= 0 ? 32'(losses) : 32'd0;
+    check_trace_lost(name, expected);
+  endtask
+
+  // Three groups build a count of 7, then a clear in a one-loss group's cycle must leave 1.
+  task automatic sum_case(input string name);
+    clear_trace_lost({name, ", first clear"});
+    check_trace_lost({name, ", after the first clear"}, 32'd0);
+    mismatch_group({name, ", three losses"}, 4, 1'b0, 0);
+    mismatch_group({name, ", three more losses"}, 4, 1'b0, 0);
+    mismatch_group({name, ", one more loss"}, 2, 1'b0, 0);
+    check_trace_lost({name, ", sum of three groups"}, 32'd7);
+    mismatch_group(name, 2, 1'b1, 0);
+    check_trace_lost(name, 32'd1);
+  endtask
+
+  initial begin
+    // reset, released just after an edge
+    repeat (RESET_EDGES) @(posedge core_clk);
+    #DRIVE_DELAY_NS;
+    core_rst_n = 1'b1;
+    next_cycle();
+    check_trace_lost("after reset", 32'd0);
+
+    // phases up to READBACK, without traffic
+    trace_mode = 2'd3;
+    run_phase = PHASE_CLEAR;
+    for (int waited = 0; waited < CLEAR_LIMIT && clear_done !== 1'b1; waited++) begin
+      next_cycle();
+    end
+    if (clear_done !== 1'b1) begin
+      $fatal(1, "clear_done not seen within %0d cycles", CLEAR_LIMIT);
+    end
+    foreach (run_phase_order[i]) begin
+      run_phase = run_phase_order[i];
+      repeat (PHASE_EDGES) next_cycle();
+    end
+
+    loss_case("one loss, write a cycle before", 1, -1);
+    loss_case("one loss, write in its cycle", 1, 0);
+    loss_case("one loss, write a cycle after", 1, 1);
+    loss_case("two losses, write a cycle before", 2, -1);
+    loss_case("two losses, write in their cycle", 2, 0);
+    loss_case("two losses, write a cycle after", 2, 1);
+    loss_case("three losses, write a cycle before", 3, -1);
+    loss_case("three losses, write in their cycle", 3, 0);
+    loss_case("three losses, write a cycle after", 3, 1);
+    sum_case("count of seven, write in a loss's cycle");
+
+    // VERDICT
+    failures += bus_errors;
+    $display("INFO  TRACE_LOST read %0d times, %0d errors", cases, failures);
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $error("BENCH FAIL %0d errors", failures);
+    end
+    $finish;
+  end
+
+  initial begin
+    repeat (CYCLE_LIMIT) @(posedge core_clk);
+    $fatal(1, "BENCH FAIL no verdict after %0d cycles", CYCLE_LIMIT);
+  end
+
+endmodule
