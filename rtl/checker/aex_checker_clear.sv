// Clear sequencer that zeroes one row of every bank per cycle.
module aex_checker_clear
  import aex_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          phase,
  input  logic                banks_busy,
  output logic                clear_active,
  output logic [ROW_BITS-1:0] clear_row,
  output logic                clear_done
);

  logic in_clear;
  logic finished;

  assign in_clear     = (phase == PHASE_CLEAR);
  assign clear_active = in_clear && !finished;

  // ROW SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n || !in_clear) begin
      clear_row <= '0;
      finished  <= 1'b0;
    end else if (clear_active) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        finished <= 1'b1;
      end
    end
  end

  // DONE AFTER THE LAST WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= in_clear && finished && !banks_busy;
    end
  end

endmodule
