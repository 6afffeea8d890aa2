// Response input register and buffer, with the response credits returned to the stop.
module aex_response_buffer
  import aex_pkg::*;
#(
  localparam int ROUTE_BITS = AGENTS_PER_PARTITION * ORT_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          part_id,
  input  logic                link_up,
  input  logic                rsp_valid,
  input  logic [RSP_BITS-1:RSP_AGENT_LSB] rsp_data,
  input  logic [7:0]          stamp,

  input  logic                pop,
  output logic                head_valid,
  output logic [RSP_BITS-1:RSP_AGENT_LSB] head_data,
  output logic [7:0]          head_stamp,
  output logic [ROUTE_BITS-1:0] head_route,
  output logic                empty,

  output logic                rsp_credit
);

  localparam int BODY_DEPTH = RSP_BUFFER_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BODY_DEPTH);
  localparam int COUNT_BITS = $clog2(BODY_DEPTH + 1);
  localparam int PENDING_BITS = $clog2(2 * RSP_BUFFER_DEPTH + 1);
  localparam int DATA_BITS = RSP_BITS - RSP_AGENT_LSB;
  localparam int ENTRY_BITS = DATA_BITS + 8;

  logic                    input_valid_q;
  logic [ENTRY_BITS-1:0]   input_q;
  logic [ROUTE_BITS-1:0]   input_route_q;

  logic                    front_valid_q;
  logic [ENTRY_BITS-1:0]   front_q;
  logic [ROUTE_BITS-1:0]   front_route_q;
  logic [ENTRY_BITS-1:0]   head;
  logic [ENTRY_BITS-1:0]   body_head;

  logic [ENTRY_BITS-1:0]   body_q [BODY_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    body_empty;
  logic                    body_push;
  logic                    body_pop;

  logic                    link_up_q;
  logic [PENDING_BITS-1:0] pending_credits_q;
  logic                    rsp_credit_q;

  logic                    front_clk;

  // ROUTE
  // A response's agent and tag are decoded into one bit per ORT entry of the partition as it
  // enters a head register, so cycle 1 selects its entry without a decoder. A response for
  // another partition, or with a tag past the ORT, gets no bit.
  function automatic logic [ROUTE_BITS-1:0] route(input logic [3:0] agent, input logic [TAG_BITS-1:0] tag,
                                                   input logic [1:0] partition);
    route = '0;
    for (int a = 0; a < AGENTS_PER_PARTITION; a++) begin
      for (int t = 0; t < ORT_DEPTH; t++) begin
        route[a * ORT_DEPTH + t] = agent == {partition, 2'(a)} && tag == TAG_BITS'(t);
      end
    end
  endfunction

  // CLOCK GATE
  // The input register stays on the ungated clock, because its load is the port's rsp_valid.
  // The front's gate leaves out pop, which comes late in cycle 1.
  aex_clock_gate u_front_gate (
    .clk        (clk),
    .enable     (input_valid_q || front_valid_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (front_clk)
  );

  // INPUT REGISTER, CYCLE 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_q <= {stamp, rsp_data};
    input_route_q <= route(rsp_data[RSP_AGENT_LSB +: 4], rsp_data[RSP_TAG_LSB +: TAG_BITS], part_id);
  end

  // HEAD
  // The oldest buffered response waits in the front register, so the head is a two-way
  // choice by a flop. With nothing buffered the input register is the head, and a
  // response reaches cycle 1 without a buffer cycle.
  assign head = front_valid_q ? front_q : input_q;
  assign head_valid = front_valid_q || input_valid_q;
  assign head_data = head[DATA_BITS-1:0];
  assign head_stamp = head[DATA_BITS +: 8];
  assign head_route = front_valid_q ? front_route_q : input_route_q;

  // FRONT AND BODY
  // The body only fills behind a valid front, so it empties into the front in order.
  assign body_empty = count_q == '0;
  assign body_pop = front_valid_q && pop && !body_empty;
  assign body_push = input_valid_q && front_valid_q && !(pop && body_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid_q <= 1'b0;
    end else if (front_valid_q) begin
      if (pop) begin
        front_valid_q <= !body_empty || input_valid_q;
      end
    end else begin
      front_valid_q <= input_valid_q && !pop;
    end
  end

  assign body_head = body_q[read_pointer_q];

  // An empty front takes only a valid input. Whatever it held before is never read, because
  // the front turns valid only at an edge that loads it.
  always_ff @(posedge front_clk) begin
    if (front_valid_q) begin
      if (pop) begin
        front_q <= body_empty ? input_q : body_head;
        front_route_q <= body_empty ? input_route_q : route(body_head[0 +: 4], body_head[RSP_TAG_LSB - RSP_AGENT_LSB +: TAG_BITS], part_id);
      end
    end else if (input_valid_q) begin
      front_q <= input_q;
      front_route_q <= input_route_q;
    end
  end

  // BODY ENTRIES
  // An entry's gate opens when it is the next to be written behind a valid front, and the
  // push itself, which depends on pop, still selects the load.
  for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_body
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    aex_clock_gate u_gate (
      .clk        (clk),
      .enable     ((input_valid_q && front_valid_q && write_pointer_q == POINTER_BITS'(i)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (body_push && write_pointer_q == POINTER_BITS'(i)) begin
        entry <= input_q;
      end
    end

    assign body_q[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (body_push) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(BODY_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (body_pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(BODY_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(body_push) - COUNT_BITS'(body_pop);
    end
  end

  // RESPONSE CREDITS
  // The full grant follows the rise of link_up, then one credit for every response popped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      pending_credits_q <= '0;
      rsp_credit_q <= 1'b0;
    end else begin
      pending_credits_q <= pending_credits_q
                         + (link_up_q ? PENDING_BITS'(0) : PENDING_BITS'(RSP_BUFFER_DEPTH))
                         + PENDING_BITS'(pop)
                         - PENDING_BITS'(pending_credits_q != '0);
      rsp_credit_q <= pending_credits_q != '0;
    end
  end

  assign rsp_credit = rsp_credit_q;
  assign empty = !head_valid;

endmodule
