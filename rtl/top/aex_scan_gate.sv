// Scan outputs held at zero outside scan shift.
module aex_scan_gate #(
  parameter int CHAINS = 54
) (
  input  logic              scan_en,
  input  logic [CHAINS-1:0] chain_out,
  output logic [CHAINS-1:0] scan_out
);

  assign scan_out = chain_out & {CHAINS{scan_en}};

endmodule
