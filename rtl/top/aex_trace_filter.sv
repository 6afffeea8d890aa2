// Trace output: one event per cycle from five sources, with a lost-event count.
module aex_trace_filter
  import aex_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic [1:0]                            trace_mode,
  input  logic                                  lost_clear,

  // EVENT SOURCES: AGENT PARTITIONS 0 TO 3, THEN THE CHECKER
  input  logic [NUM_PARTITIONS:0]               event_valid,
  input  logic [NUM_PARTITIONS:0][EVENT_BITS-1:0] event_data,

  // TRACE PINS
  output logic                                  trace_valid,
  output logic [TRACE_BITS-1:0]                 trace_data,
  output logic [31:0]                           lost_count
);

  localparam int SOURCES = NUM_PARTITIONS + 1;
  localparam int CHECKER_SOURCE = NUM_PARTITIONS;

  logic [SOURCES-1:0]                 event_valid_q;
  logic [SOURCES-1:0][EVENT_BITS-1:0] event_data_q;
  logic [1:0]                         trace_kind_q;
  logic                               trace_valid_q;
  logic [TRACE_BITS-1:0]              trace_data_q;
  logic                               gap_pending_q;
  logic [31:0]                        lost_count_q;
  logic [2:0]                         lost_now_q;

  logic [SOURCES-1:0]                 selected;
  logic [2:0]                         source;
  logic [EVENT_BITS-1:0]              selected_data;
  logic                               any_event;
  logic [2:0]                         valid_count;
  logic [2:0]                         lost_now;
  logic [32:0]                        lost_sum;

  // INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_valid_q <= '0;
      trace_kind_q <= TRACE_RETIRE;
    end else begin
      event_valid_q <= event_valid & {SOURCES{trace_mode != 2'd0}};
      trace_kind_q <= trace_mode - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    event_data_q <= event_data;
  end

  // PRIORITY: CHECKER, THEN PARTITIONS 0 TO 3
  always_comb begin
    selected = '0;
    source = 3'(CHECKER_SOURCE);
    if (event_valid_q[CHECKER_SOURCE]) begin
      selected[CHECKER_SOURCE] = 1'b1;
    end else begin
      for (int index = NUM_PARTITIONS - 1; index >= 0; index--) begin
        if (event_valid_q[index]) begin
          selected = '0;
          selected[index] = 1'b1;
          source = 3'(index);
        end
      end
    end
  end

  always_comb begin
    selected_data = '0;
    for (int index = 0; index < SOURCES; index++) begin
      selected_data = selected_data | (event_data_q[index] & {EVENT_BITS{selected[index]}});
    end
  end

  // LOST EVENTS
  always_comb begin
    valid_count = '0;
    for (int index = 0; index < SOURCES; index++) begin
      valid_count = valid_count + 3'(event_valid_q[index]);
    end
  end

  assign any_event = |event_valid_q;
  assign lost_now = valid_count - 3'(any_event);

  // The count takes a cycle's losses one cycle later, so a clear keeps the losses of the
  // cycle before it.
  assign lost_sum = {1'b0, lost_count_q} + {30'd0, lost_now_q};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lost_now_q <= '0;
    end else begin
      lost_now_q <= lost_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lost_count_q <= '0;
    end else if (lost_clear) begin
      lost_count_q <= {29'd0, lost_now_q};
    end else if (!lost_sum[32]) begin
      lost_count_q <= lost_sum[31:0];
    end else begin
      lost_count_q <= '1;
    end
  end

  // GAP MARKER
  // An event carries the gap bit when events were lost in an earlier cycle since the
  // last event sent. Events lost in the cycle of a sent event mark the next one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gap_pending_q <= 1'b0;
    end else if (lost_now != 3'd0) begin
      gap_pending_q <= 1'b1;
    end else if (any_event) begin
      gap_pending_q <= 1'b0;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      trace_valid_q <= 1'b0;
    end else begin
      trace_valid_q <= any_event;
    end
  end

  always_ff @(posedge core_clk) begin
    trace_data_q <= {trace_kind_q, gap_pending_q, source, 2'b00, selected_data};
  end

  assign trace_valid = trace_valid_q;
  assign trace_data = trace_data_q;
  assign lost_count = lost_count_q;

endmodule
