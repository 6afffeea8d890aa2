// Entry register of one completion stream.
module aex_checker_ingress
  import aex_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_valid,
  input  logic [CMP_BITS-1:0] port_data,
  output logic                valid,
  output logic [CMP_BITS-1:0] data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= port_valid;
    end
  end

  // The data register loads every cycle, without enable or reset, so that the stream's
  // long wires end on a flop and nothing else.
  always_ff @(posedge clk) begin
    data <= port_data;
  end

endmodule
