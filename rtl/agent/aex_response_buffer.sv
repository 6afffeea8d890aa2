// Response input register and buffer, with the response credits returned to the stop.
module aex_response_buffer
  import aex_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                link_up,
  input  logic                rsp_valid,
  input  logic [RSP_BITS-1:0] rsp_data,
  input  logic [7:0]          stamp,

  input  logic                pop,
  output logic                head_valid,
  output logic [RSP_BITS-1:0] head_data,
  output logic [7:0]          head_stamp,
  output logic                empty,

  output logic                rsp_credit
);

  localparam int POINTER_BITS = $clog2(RSP_BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(RSP_BUFFER_DEPTH + 1);
  localparam int PENDING_BITS = $clog2(2 * RSP_BUFFER_DEPTH + 1);

  logic                    input_valid_q;
  logic [RSP_BITS-1:0]     input_data_q;
  logic [7:0]              input_stamp_q;

  logic [RSP_BITS-1:0]     entry_data_q  [RSP_BUFFER_DEPTH];
  logic [7:0]              entry_stamp_q [RSP_BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    buffer_empty;
  logic                    push;
  logic                    buffer_pop;

  logic                    link_up_q;
  logic [PENDING_BITS-1:0] pending_credits_q;
  logic                    rsp_credit_q;

  // INPUT REGISTER, CYCLE 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= rsp_data;
    input_stamp_q <= stamp;
  end

  // HEAD
  // An empty buffer passes the input register straight to the head, so a response reaches
  // cycle 1 without a buffer cycle.
  assign buffer_empty = count_q == '0;
  assign head_valid = !buffer_empty || input_valid_q;
  assign head_data = buffer_empty ? input_data_q : entry_data_q[read_pointer_q];
  assign head_stamp = buffer_empty ? input_stamp_q : entry_stamp_q[read_pointer_q];
  assign buffer_pop = pop && !buffer_empty;
  assign push = input_valid_q && !(pop && buffer_empty);

  // BUFFER
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data_q[write_pointer_q] <= input_data_q;
      entry_stamp_q[write_pointer_q] <= input_stamp_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(RSP_BUFFER_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (buffer_pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(RSP_BUFFER_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(buffer_pop);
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
