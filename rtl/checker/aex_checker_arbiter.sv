// Round-robin arbiter of one bank over the stream queues.
module aex_checker_arbiter #(
  parameter int REQUESTS = 4,
  parameter int INDEX_BITS = $clog2(REQUESTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTS-1:0]   request,
  output logic                  grant_valid,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [INDEX_BITS-1:0] last;

  // PRIORITY AFTER THE LAST GRANT
  always_comb begin
    grant_valid = 1'b0;
    grant_index = last;
    for (int k = 1; k <= REQUESTS; k++) begin
      logic [INDEX_BITS:0] sum;
      logic [INDEX_BITS-1:0] candidate;
      sum = (INDEX_BITS + 1)'(last) + (INDEX_BITS + 1)'(k);
      candidate = (sum >= (INDEX_BITS + 1)'(REQUESTS)) ? INDEX_BITS'(sum - (INDEX_BITS + 1)'(REQUESTS))
                                                       : INDEX_BITS'(sum);
      if (!grant_valid && request[candidate]) begin
        grant_valid = 1'b1;
        grant_index = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_BITS'(REQUESTS - 1);
    end else if (grant_valid) begin
      last <= grant_index;
    end
  end

endmodule
