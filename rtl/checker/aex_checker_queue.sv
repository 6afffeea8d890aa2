// Completion queue of one stream and bank pair.
module aex_checker_queue #(
  parameter int WIDTH = 171,
  parameter int DEPTH = 4,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic                        nonempty,
  output logic [INDEX_BITS-1:0]       head,
  output logic [DEPTH-1:0][WIDTH-1:0] slots
);

  logic [INDEX_BITS-1:0]   tail;
  logic [INDEX_BITS:0]     count;
  logic [INDEX_BITS-1:0]   head_next;
  logic [INDEX_BITS-1:0]   tail_next;

  // POINTERS
  assign head_next = (head == INDEX_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign tail_next = (tail == INDEX_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (push) begin
        tail <= tail_next;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  assign nonempty = (count != '0);

  // SLOTS
  // Each slot has its own clock gate, which replaces a load multiplexer on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] slot;

    aex_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && (tail == INDEX_BITS'(i))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= push_data;
    end

    assign slots[i] = slot;
  end

endmodule
