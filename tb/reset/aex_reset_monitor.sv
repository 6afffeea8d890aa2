module aex_reset_monitor #(
  parameter string NAME = "output",
  parameter bit CONTROL = 1'b1,
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             check,
  input  logic             report,
  input  logic [WIDTH-1:0] value,
  output logic             failed
);

  timeunit 1ns;
  timeprecision 1ps;

  int samples = 0;
  int unknown_samples = 0;
  realtime first_unknown = -1.0;
  int unknown_bits;

  // SAMPLING
  // A sample is taken at every falling edge of the output's own clock while the check is on.
  always @(negedge clock) begin
    if (check) begin
      samples++;
      if ($isunknown(value)) begin
        unknown_samples++;
        if (first_unknown < 0) begin
          first_unknown = $realtime;
        end
      end
    end
  end

  assign failed = CONTROL && (samples == 0 || unknown_samples != 0);

  // SUMMARY
  always @(posedge report) begin
    unknown_bits = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if ($isunknown(value[i])) begin
        unknown_bits++;
      end
    end
    if (CONTROL) begin
      $display("OUTPUT %s control width %0d samples %0d unknown %0d first_unknown_ns %s %s", NAME, WIDTH,
               samples, unknown_samples, first_unknown < 0 ? "none" : $sformatf("%0.3f", first_unknown),
               failed ? "FAIL" : "PASS");
    end else begin
      $display("OUTPUT %s data width %0d samples %0d unknown %0d unknown_bits_at_end %0d", NAME, WIDTH,
               samples, unknown_samples, unknown_bits);
    end
  end

endmodule
