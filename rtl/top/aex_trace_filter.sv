// Trace output: one event per cycle from five sources, with a lost-event count.
module aex_trace_filter
  import aex_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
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
  logic [SOURCES-1:0]                 event_clk;
  logic                               lost_clk;
  logic                               output_clk;

  // CLOCK GATES
  // A source's event data is read only with its valid bit, and the output data only
  // with trace_valid, so each group loads only when its valid is set. The lost count
  // adds zero in every cycle without a loss or a clear.
  for (genvar source_index = 0; source_index < SOURCES; source_index++) begin : g_event_gate
    aex_clock_gate u_event_gate (
      .clk        (core_clk),
      .enable     (event_valid[source_index] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (event_clk[source_index])
    );
  end

  aex_clock_gate u_lost_gate (
    .clk        (core_clk),
    .enable     (lost_clear || (lost_now_q != 3'd0) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (lost_clk)
  );

  aex_clock_gate u_output_gate (
    .clk        (core_clk),
    .enable     (any_event || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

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

  for (genvar source_index = 0; source_index < SOURCES; source_index++) begin : g_event_data
    logic [EVENT_BITS-1:0] data_q;

    always_ff @(posedge event_clk[source_index]) begin
      data_q <= event_data[source_index];
    end

    assign event_data_q[source_index] = data_q;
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

  always_ff @(posedge lost_clk) begin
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

  always_ff @(posedge output_clk) begin
    trace_data_q <= {trace_kind_q, gap_pending_q, source, 2'b00, selected_data};
  end

  assign trace_valid = trace_valid_q;
  assign trace_data = trace_data_q;
  assign lost_count = lost_count_q;

endmodule
