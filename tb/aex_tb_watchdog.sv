module aex_tb_watchdog (
  input logic core_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  import aex_tb_pkg::*;

  int unsigned limit = 2000000;
  int unsigned cycles = 0;
  string stage = "start";

  function automatic void set_limit(input int unsigned total_cycles);
    limit = total_cycles;
  endfunction

  function automatic void set_stage(input string name);
    stage = name;
  endfunction

  always @(posedge core_clk) begin
    cycles++;
    if (cycles >= limit) begin
      tb_error($sformatf("watchdog: %0d core cycles passed in stage '%s'", cycles, stage));
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  end

endmodule
