// Completion credits of the partition's stream, one counter per checker bank.
module aex_bank_credits
  import aex_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 consume,
  input  logic [1:0]           consume_bank,
  input  logic [NUM_BANKS-1:0] cmp_credit,
  output logic [NUM_BANKS-1:0] available
);

  localparam int COUNT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);

  logic [COUNT_BITS-1:0] count_q [NUM_BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        count_q[b] <= COUNT_BITS'(BANK_QUEUE_DEPTH);
      end else begin
        count_q[b] <= count_q[b] + COUNT_BITS'(cmp_credit[b])
                    - COUNT_BITS'(consume && consume_bank == 2'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      available[b] = count_q[b] != '0;
    end
  end

endmodule
