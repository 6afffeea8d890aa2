// Failed CAS and store-conditional counters of every agent, taken from the ingress registers.
module aex_checker_failed
  import aex_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     clear,
  input  logic [NUM_PARTITIONS-1:0]                ingress_valid,
  input  logic [NUM_PARTITIONS-1:0][CMP_BITS-1:0]  ingress_data,
  output logic [NUM_AGENTS-1:0][31:0]              failed
);

  // Stream p carries only agents 4p to 4p+3, so the agent's low two bits pick its counter.
  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_stream
    logic [2:0] opcode;
    logic       event_failed;
    logic [1:0] local_agent;

    // FAILED COMPLETION, CYCLE 5
    assign opcode       = ingress_data[p][CMP_OP_LSB +: 3];
    assign local_agent  = ingress_data[p][CMP_AGENT_LSB +: 2];
    assign event_failed = ingress_valid[p]
                       && ((opcode == OP_CAS) || (opcode == OP_STORE_COND))
                       && !ingress_data[p][CMP_SUCCESS_BIT];

    for (genvar a = 0; a < AGENTS_PER_PARTITION; a++) begin : g_agent
      logic        counted;
      logic        count_clk;
      logic [31:0] count;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          counted <= 1'b0;
        end else begin
          counted <= event_failed && (local_agent == 2'(a));
        end
      end

      // CLOCK GATES
      aex_clock_gate u_count_gate (
        .clk        (clk),
        .enable     (clear || counted || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
      );

      // COUNT, CYCLE 6
      always_ff @(posedge count_clk) begin
        if (clear) begin
          count <= '0;
        end else if (counted) begin
          count <= count + 32'd1;
        end
      end

      assign failed[p * AGENTS_PER_PARTITION + a] = count;
    end
  end

endmodule
