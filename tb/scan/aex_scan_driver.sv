module aex_scan_driver #(
  parameter int CHAINS = 8
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;  // scan shift at 100 MHz
  localparam int SCAN_LIMIT = 1000;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_EDGES = SCAN_LIMIT + PATTERN_BITS;

  logic [31:0] table_entry [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];
  bit skipped [CHAINS];
  bit sent [CHAINS][MAX_EDGES];
  logic [31:0] lfsr [CHAINS];
  int first_known [CHAINS];
  int early_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int edges;
  int failed_chains;
  string table_path;

  initial begin
    clock = 1'b0;
    scan_in = '0;

    // CHAIN TABLE
    // One hex word a chain, twice its length plus its inversion parity, traced from the netlist.
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    for (int c = 0; c < CHAINS; c++) begin
      table_entry[c] = 'x;
    end
    $readmemh(table_path, table_entry);
    edges = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(table_entry[c])) begin
        $fatal(1, "chain table %s has no entry for chain %0d", table_path, c);
      end
      length[c] = table_entry[c] >> 1;
      parity[c] = table_entry[c][0];
      skipped[c] = length[c] < 1 || length[c] > SCAN_LIMIT;
      if (skipped[c]) begin
        $display("chain %0d: length %0d is outside 1 to %0d and is not checked", c, length[c], SCAN_LIMIT);
      end else if (length[c] + PATTERN_BITS > edges) begin
        edges = length[c] + PATTERN_BITS;
      end
      lfsr[c] = 32'h1 + 32'h9E3779B9 * (c + 1);
      first_known[c] = -1;
      early_known[c] = 0;
      compared[c] = 0;
      mismatches[c] = 0;
      unknown[c] = 0;
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period from the
    // rising edge that shifts. The sample after edge n holds the bit sent before edge
    // n - length + 1, inverted when the chain's parity is odd, and is unknown before that
    // because every flop starts unknown.
    for (int n = 0; n <= edges; n++) begin
      #(PERIOD_NS / 2);
      clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (!skipped[c]) begin
          if (!$isunknown(scan_out[c]) && first_known[c] < 0) begin
            first_known[c] = n;
          end
          if (n < length[c]) begin
            if (!$isunknown(scan_out[c])) begin
              early_known[c]++;
            end
          end else if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else begin
            compared[c]++;
            if (scan_out[c] !== (sent[c][n - length[c]] ^ parity[c])) begin
              mismatches[c]++;
            end
          end
        end
        if (n < MAX_EDGES) begin
          sent[c][n] = lfsr[c][0];
        end
        scan_in[c] = lfsr[c][0];
        lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h80200003 : 32'h0);
      end
      #(PERIOD_NS / 2);
      clock = 1'b1;
    end

    // SUMMARY
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!skipped[c] && first_known[c] == length[c] && early_known[c] == 0 && unknown[c] == 0
          && mismatches[c] == 0 && compared[c] == edges - length[c] + 1) begin
        $display("CHAIN %0d length %0d parity %0d first_known %0d compared %0d mismatches %0d unknown %0d PASS",
                 c, length[c], parity[c], first_known[c], compared[c], mismatches[c], unknown[c]);
      end else begin
        failed_chains++;
        $display("CHAIN %0d length %0d parity %0d first_known %0d compared %0d mismatches %0d unknown %0d FAIL",
                 c, length[c], parity[c], first_known[c], compared[c], mismatches[c], unknown[c]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS chains %0d edges %0d", CHAINS, edges);
    end else begin
      $error("SCAN SHIFT FAIL chains %0d failed %0d edges %0d", CHAINS, failed_chains, edges);
    end
    $finish;
  end

endmodule
