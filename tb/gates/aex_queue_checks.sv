module aex_checker_queue_checks #(
  parameter int DEPTH      = 4,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input logic                clk,
  input logic                rst_n,
  input logic                push,
  input logic                pop,
  input logic [INDEX_BITS:0] count
);

  // The checks are armed by the first edge that sees the queue's reset asserted, which clears
  // its pointers and count. Before that edge a run from a random start state has a random
  // reset level and a random count.
  bit          armed = 1'b0;
  int unsigned edges = 0;
  int unsigned pushes = 0;
  int unsigned pops = 0;
  int unsigned highest = 0;
  int unsigned overflows = 0;
  int unsigned underflows = 0;

  always @(posedge clk) begin
    if (armed && rst_n === 1'b1) begin
      edges++;
      pushes += 32'(push);
      pops += 32'(pop);
      if (32'(count) > highest) begin
        highest = 32'(count);
      end

      // A popped slot is read in the cycle after its pop, so a push must never find the queue
      // full, even in the cycle of a pop.
      if (push && count == (INDEX_BITS + 1)'(DEPTH)) begin
        overflows++;
        $error("QUEUE CHECK %m: push into a full completion queue (count %0d)", count);
      end
      if (pop && count == '0) begin
        underflows++;
        $error("QUEUE CHECK %m: pop from an empty completion queue");
      end
    end
    if (rst_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  final begin
    $display("QUEUE CHECKS %m: %0d edges armed, %0d overflows, %0d underflows, %0d pushes, %0d pops, highest count %0d",
             edges, overflows, underflows, pushes, pops, highest);
  end

endmodule

// GATE-CHECK BENCH ONLY
// The sign-off bench may not reach inside the design.
bind aex_checker_queue aex_checker_queue_checks #(
  .DEPTH     (DEPTH),
  .INDEX_BITS(INDEX_BITS)
) u_queue_checks (
  .clk  (clk),
  .rst_n(rst_n),
  .push (push),
  .pop  (pop),
  .count(count)
);
