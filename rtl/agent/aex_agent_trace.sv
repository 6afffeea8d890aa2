// Trace events of the agent partition: issues of the selected agent, and errors.
module aex_agent_trace
  import aex_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            trace_mode,
  input  logic [3:0]            trace_agent,
  input  logic [7:0]            stamp,

  // ISSUE AT THE REQUEST PORT
  input  logic                  issue_valid,
  input  logic [3:0]            issue_agent,
  input  logic [2:0]            issue_opcode,
  input  logic [2:0]            issue_tag,
  input  logic [8:0]            issue_word,
  input  logic [36:0]           issue_operand,

  // ERROR AT THE RESPONSE POP
  input  logic                  error_valid,
  input  logic [3:0]            error_code,
  input  logic [3:0]            error_agent,
  input  logic [2:0]            error_tag,
  input  logic [8:0]            error_word,
  input  logic [43:0]           error_value,

  output logic                  ev_valid,
  output logic [EVENT_BITS-1:0] ev_data
);

  localparam logic [1:0] MODE_ISSUES = 2'd2;
  localparam logic [1:0] MODE_ERRORS = 2'd3;

  logic                  issue_hit;
  logic [EVENT_BITS-1:0] issue_event;
  logic [EVENT_BITS-1:0] error_event;
  logic                  ev_valid_q;
  logic [EVENT_BITS-1:0] ev_data_q;
  logic                  event_clk;

  assign issue_hit = trace_mode == MODE_ISSUES && issue_valid && issue_agent == trace_agent;
  assign issue_event = {stamp, issue_agent, issue_opcode, issue_tag, issue_word, issue_operand};
  assign error_event = {error_code, error_agent, error_tag, error_word, error_value};

  // CLOCK GATE
  // The gate stays open through the whole of error mode, because an error is known only
  // late in the response's cycle.
  aex_clock_gate u_event_gate (
    .clk        (clk),
    .enable     (issue_hit || trace_mode == MODE_ERRORS || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (event_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid_q <= 1'b0;
    end else begin
      ev_valid_q <= issue_hit || (trace_mode == MODE_ERRORS && error_valid);
    end
  end

  always_ff @(posedge event_clk) begin
    if (!rst_n) begin
      ev_data_q <= '0;
    end else if (issue_hit) begin
      ev_data_q <= issue_event;
    end else if (trace_mode == MODE_ERRORS && error_valid) begin
      ev_data_q <= error_event;
    end
  end

  assign ev_valid = ev_valid_q;
  assign ev_data = ev_data_q;

endmodule
