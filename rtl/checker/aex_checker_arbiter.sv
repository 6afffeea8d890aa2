// Round-robin arbiter of one bank over the stream queues.
module aex_checker_arbiter #(
  parameter int REQUESTS = 4,
  parameter int INDEX_BITS = $clog2(REQUESTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTS-1:0]   request,
  output logic                  grant_valid,
  output logic [REQUESTS-1:0]   grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [INDEX_BITS-1:0] last;
  logic [REQUESTS-1:0]   after_last;
  logic [REQUESTS-1:0]   candidates;

  // PRIORITY AFTER THE LAST GRANT
  // Requests above the last grant go first, and the lowest of them wins.
  always_comb begin
    for (int k = 0; k < REQUESTS; k++) begin
      after_last[k] = (INDEX_BITS'(k) > last);
    end
  end

  assign candidates = ((request & after_last) != '0) ? (request & after_last) : request;

  always_comb begin
    grant       = '0;
    grant_index = '0;
    for (int k = REQUESTS - 1; k >= 0; k--) begin
      if (candidates[k]) begin
        grant       = '0;
        grant[k]    = 1'b1;
        grant_index = INDEX_BITS'(k);
      end
    end
  end

  assign grant_valid = (request != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_BITS'(REQUESTS - 1);
    end else if (grant_valid) begin
      last <= grant_index;
    end
  end

endmodule
