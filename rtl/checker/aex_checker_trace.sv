// Trace events of the checker, the retirements of one bank or the readback mismatches.
module aex_checker_trace
  import aex_pkg::*;
#(
  parameter int VALUE_BITS = 44
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [1:0]                               trace_mode,
  input  logic [1:0]                               trace_bank,

  // Retirements, cycle 8
  input  logic [NUM_BANKS-1:0]                     retire_valid,
  input  logic [NUM_BANKS-1:0][WORD_BITS-1:0]      retire_word,
  input  logic [NUM_BANKS-1:0][3:0]                retire_agent,
  input  logic [NUM_BANKS-1:0][2:0]                retire_opcode,
  input  logic [NUM_BANKS-1:0]                     retire_success,
  input  logic [NUM_BANKS-1:0]                     retire_readback,
  input  logic [NUM_BANKS-1:0][CMP_STAMP_BITS-1:0] retire_stamp,
  input  logic [NUM_BANKS-1:0][63:0]               retire_delta,

  // Readback compare, cycle 9
  input  logic [NUM_BANKS-1:0]                     result_valid,
  input  logic [NUM_BANKS-1:0]                     result_sum_bad,
  input  logic [NUM_BANKS-1:0]                     result_signature_bad,
  input  logic [NUM_BANKS-1:0][WORD_BITS-1:0]      result_word,
  input  logic [NUM_BANKS-1:0][3:0]                result_agent,
  input  logic [NUM_BANKS-1:0][VALUE_BITS-1:0]     result_value,

  output logic                                     ev_valid,
  output logic [EVENT_BITS-1:0]                    ev_data,
  output logic [1:0]                               lost
);

  localparam logic [1:0] MODE_RETIRE = 2'd1;
  localparam logic [1:0] MODE_ERROR = 2'd3;
  localparam int DELTA_BITS = EVENT_BITS - CMP_STAMP_BITS - WORD_BITS - 4 - 3 - 1 - 1;

  logic [NUM_BANKS-1:0]  failed;
  logic                  error_found;
  logic [1:0]            error_bank;
  logic [2:0]            failed_count;
  logic                  gap;
  logic                  event_valid;
  logic [EVENT_BITS-1:0] event_data;
  logic [3:0]            error_code;
  logic [1:0]            lost_now;
  logic                  event_clk;

  assign failed = result_valid & (result_sum_bad | result_signature_bad);

  // MISMATCH PICK
  always_comb begin
    error_found  = 1'b0;
    error_bank   = '0;
    failed_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      failed_count = failed_count + 3'(failed[b]);
      if (!error_found && failed[b]) begin
        error_found = 1'b1;
        error_bank  = 2'(b);
      end
    end
  end

  // Code bit 0 is a sum mismatch, bit 1 a signature mismatch, and bit 3 marks an event after a lost one.
  assign error_code = {gap, 1'b0, result_signature_bad[error_bank], result_sum_bad[error_bank]};

  // EVENT SELECT
  always_comb begin
    event_valid = 1'b0;
    event_data  = '0;
    if (trace_mode == MODE_RETIRE) begin
      event_valid = retire_valid[trace_bank];
      event_data  = {retire_stamp[trace_bank],
                     retire_word[trace_bank],
                     retire_agent[trace_bank],
                     retire_opcode[trace_bank],
                     retire_success[trace_bank],
                     retire_readback[trace_bank],
                     retire_delta[trace_bank][DELTA_BITS-1:0]};
    end else if (trace_mode == MODE_ERROR) begin
      event_valid = error_found;
      event_data  = {error_code,
                     result_agent[error_bank],
                     3'b000,
                     result_word[error_bank],
                     result_value[error_bank]};
    end
  end

  // Mismatches beyond the one sent in a cycle are lost and counted, and the next event
  // sent carries the gap bit.
  assign lost_now = (trace_mode == MODE_ERROR) && error_found ? 2'(failed_count - 3'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || (trace_mode != MODE_ERROR)) begin
      gap <= 1'b0;
    end else if (lost_now != 2'd0) begin
      gap <= 1'b1;
    end else if (error_found) begin
      gap <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= '0;
    end else begin
      lost <= lost_now;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= event_valid;
    end
  end

  // The event data register loads only with an event, through its own gate.
  aex_clock_gate u_event_gate (
    .clk        (clk),
    .enable     (event_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      ev_data <= '0;
    end else begin
      ev_data <= event_data;
    end
  end

endmodule
