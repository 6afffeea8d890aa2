// Readback compare results with the words compared, the mismatch count and the first failing word.
module aex_checker_compare
  import aex_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [2:0]                          phase,
  input  logic                                counter_clear,

  input  logic [NUM_BANKS-1:0]                result_valid,
  input  logic [NUM_BANKS-1:0]                result_sum_bad,
  input  logic [NUM_BANKS-1:0]                result_signature_bad,
  input  logic [NUM_BANKS-1:0][WORD_BITS-1:0] result_word,

  output logic                                done,
  output logic                                pass,
  output logic [31:0]                         mismatches,
  output logic                                first_valid,
  output logic                                first_sum_bad,
  output logic                                first_signature_bad,
  output logic [WORD_BITS-1:0]                first_word,
  output logic                                compare_done,
  output logic                                compare_pass
);

  logic [NUM_BANKS-1:0] failed;
  logic [2:0]           compared_now;
  logic [2:0]           failed_now;
  logic [WORD_BITS:0]   compared;
  logic [WORD_BITS:0]   compared_next;
  logic                 first_found;
  logic [WORD_BITS-1:0] found_word;
  logic                 found_sum_bad;
  logic                 found_signature_bad;
  logic                 in_compare;
  logic                 failure_clk;

  assign failed = result_valid & (result_sum_bad | result_signature_bad);

  // COUNTS THIS CYCLE
  always_comb begin
    compared_now = '0;
    failed_now   = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      compared_now = compared_now + 3'(result_valid[b]);
      failed_now   = failed_now + 3'(failed[b]);
    end
  end

  assign compared_next = compared + (WORD_BITS + 1)'(compared_now);

  // FIRST FAILURE
  // Within one cycle the lowest bank counts as first.
  always_comb begin
    first_found         = 1'b0;
    found_word          = result_word[0];
    found_sum_bad       = result_sum_bad[0];
    found_signature_bad = result_signature_bad[0];
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!first_found && failed[b]) begin
        first_found         = 1'b1;
        found_word          = result_word[b];
        found_sum_bad       = result_sum_bad[b];
        found_signature_bad = result_signature_bad[b];
      end
    end
  end

  // ACCUMULATION
  always_ff @(posedge clk) begin
    if (counter_clear) begin
      compared <= '0;
      done     <= 1'b0;
    end else begin
      if (!done) begin
        compared <= compared_next;
      end
      if (compared_next >= (WORD_BITS + 1)'(NUM_WORDS)) begin
        done <= 1'b1;
      end
    end
  end

  // FAILURE RECORD
  // Every failure register loads only on the clear or a failing word.
  aex_clock_gate u_failure_gate (
    .clk        (clk),
    .enable     (counter_clear || (failed != '0) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (failure_clk)
  );

  always_ff @(posedge failure_clk) begin
    if (counter_clear) begin
      pass        <= 1'b1;
      mismatches  <= '0;
      first_valid <= 1'b0;
    end else begin
      if (failed_now != '0) begin
        pass       <= 1'b0;
        mismatches <= mismatches + 32'(failed_now);
      end
      if (!first_valid && first_found) begin
        first_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge failure_clk) begin
    if (counter_clear) begin
      first_word          <= '0;
      first_sum_bad       <= 1'b0;
      first_signature_bad <= 1'b0;
    end else if (!first_valid && first_found) begin
      first_word          <= found_word;
      first_sum_bad       <= found_sum_bad;
      first_signature_bad <= found_signature_bad;
    end
  end

  // PORTS
  assign in_compare = (phase == PHASE_READBACK) || (phase == PHASE_COMPARE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_done <= 1'b0;
      compare_pass <= 1'b0;
    end else begin
      compare_done <= done && in_compare;
      compare_pass <= done && in_compare && pass;
    end
  end

endmodule
