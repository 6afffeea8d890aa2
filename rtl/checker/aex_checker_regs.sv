// Checker registers on the register bus, with the retirement and loss counters.
module aex_checker_regs
  import aex_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [2:0]                    phase,
  input  logic                          counter_clear,

  // Register bus
  input  logic                          rb_req,
  input  logic                          rb_write,
  input  logic [RB_ADDR_BITS-1:0]       rb_addr,
  input  logic [8:0]                    rb_wdata,
  output logic                          rb_ack,
  output logic                          rb_error,
  output logic [31:0]                   rb_rdata,

  // Status
  input  logic                          compare_done,
  input  logic                          compare_pass,
  input  logic [31:0]                   mismatches,
  input  logic                          first_valid,
  input  logic                          first_sum_bad,
  input  logic                          first_signature_bad,
  input  logic [WORD_BITS-1:0]          first_word,
  input  logic [NUM_AGENTS-1:0][31:0]   failed,

  // Counted events
  input  logic [NUM_BANKS-1:0]          retire_valid,
  input  logic [1:0][1:0]               ring_lost,
  input  logic [1:0]                    trace_lost,

  // Lock-owner rings
  output logic [1:0]                    ring_read_request,
  output logic [7:0]                    ring_read_index,
  input  logic [1:0][31:0]              ring_read_data,
  input  logic [1:0][7:0]               ring_head
);

  localparam logic [RB_ADDR_BITS-1:0] ADDR_RESULT = 6'h00;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_MISMATCHES = 6'h01;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_FIRST_FAIL = 6'h02;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_RETIRED = 6'h03;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_RING_LOST = 6'h04;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_RING_INDEX = 6'h05;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_RING_DATA = 6'h06;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_RING_HEAD = 6'h07;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_TRACE_LOST = 6'h08;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_FAILED = 6'h10;

  logic                    request;
  logic                    write;
  logic [RB_ADDR_BITS-1:0] address;
  logic [8:0]              write_data;
  logic                    run_active;
  logic                    ring_wait1;
  logic                    ring_wait2;
  logic                    ring_select;
  logic [8:0]              ring_index;
  logic                    access_error;
  logic                    ring_read;
  logic [31:0]             read_value;
  logic [31:0]             retired;
  logic [31:0]             ring_lost_count;
  logic [31:0]             trace_lost_count;
  logic [2:0]              retired_now;
  logic [2:0]              ring_lost_now;
  logic                    retired_clk;
  logic                    lost_clk;
  logic                    response_clk;
  logic                    trace_lost_clear;
  logic                    retired_load;
  logic                    lost_load;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rb_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      write      <= rb_write;
      address    <= rb_addr;
      write_data <= rb_wdata;
    end
  end

  // ACCESS RULES
  // The ring index may change, and the ring memories may be read, only while no run is active.
  assign run_active   = (phase != PHASE_IDLE) && (phase != PHASE_DONE);
  assign access_error = run_active
                     && ((write && (address == ADDR_RING_INDEX)) || (!write && (address == ADDR_RING_DATA)));
  assign ring_read    = request && !write && (address == ADDR_RING_DATA) && !run_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_index <= '0;
    end else if (request && write && (address == ADDR_RING_INDEX) && !run_active) begin
      ring_index <= write_data;
    end
  end

  assign ring_read_request[0] = ring_read && !ring_index[8];
  assign ring_read_request[1] = ring_read && ring_index[8];
  assign ring_read_index      = ring_index[7:0];

  // COUNTERS
  always_comb begin
    retired_now = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      retired_now = retired_now + 3'(retire_valid[b]);
    end
  end

  assign ring_lost_now    = 3'(ring_lost[0]) + 3'(ring_lost[1]);
  assign trace_lost_clear = request && write && (address == ADDR_TRACE_LOST);
  assign retired_load     = ((phase == PHASE_RUN) || (phase == PHASE_DRAIN)) && (retire_valid != '0);
  assign lost_load        = (ring_lost != '0) || (trace_lost != '0) || trace_lost_clear;

  // COUNTER CLOCK GATES
  aex_clock_gate u_retired_gate (
    .clk        (clk),
    .enable     (counter_clear || retired_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (retired_clk)
  );

  aex_clock_gate u_lost_gate (
    .clk        (clk),
    .enable     (counter_clear || lost_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (lost_clk)
  );

  always_ff @(posedge retired_clk) begin
    if (counter_clear) begin
      retired <= '0;
    end else if ((phase == PHASE_RUN) || (phase == PHASE_DRAIN)) begin
      retired <= retired + 32'(retired_now);
    end
  end

  always_ff @(posedge lost_clk) begin
    if (counter_clear) begin
      ring_lost_count <= '0;
    end else begin
      ring_lost_count <= ring_lost_count + 32'(ring_lost_now);
    end
  end

  always_ff @(posedge lost_clk) begin
    if (!rst_n || trace_lost_clear) begin
      trace_lost_count <= '0;
    end else begin
      trace_lost_count <= trace_lost_count + 32'(trace_lost);
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    case (address)
      ADDR_RESULT:     read_value = {30'd0, compare_done && compare_pass, compare_done};
      ADDR_MISMATCHES: read_value = mismatches;
      ADDR_FIRST_FAIL: read_value = {20'd0, first_signature_bad, first_sum_bad, first_valid, first_word};
      ADDR_RETIRED:    read_value = retired;
      ADDR_RING_LOST:  read_value = ring_lost_count;
      ADDR_RING_INDEX: read_value = {23'd0, ring_index};
      ADDR_RING_HEAD:  read_value = {16'd0, ring_head[1], ring_head[0]};
      ADDR_TRACE_LOST: read_value = trace_lost_count;
      default: begin
        if (address[RB_ADDR_BITS-1:4] == ADDR_FAILED[RB_ADDR_BITS-1:4]) begin
          read_value = failed[address[3:0]];
        end
      end
    endcase
  end

  // RESPONSE
  // A ring data read answers four cycles after the request, any other access two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wait1 <= 1'b0;
      ring_wait2 <= 1'b0;
    end else begin
      ring_wait1 <= ring_read;
      ring_wait2 <= ring_wait1;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read) begin
      ring_select <= ring_index[8];
    end
  end

  // The response registers return to zero in the cycle after an acknowledge and hold it
  // until the next request, so their gate stays open only around an access.
  aex_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (request || ring_wait2 || rb_ack || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_error <= 1'b0;
      rb_rdata <= '0;
    end else if (ring_wait2) begin
      rb_ack   <= 1'b1;
      rb_error <= 1'b0;
      rb_rdata <= ring_read_data[ring_select];
    end else if (request && !ring_read) begin
      rb_ack   <= 1'b1;
      rb_error <= access_error;
      rb_rdata <= (write || access_error) ? 32'd0 : read_value;
    end else begin
      rb_ack   <= 1'b0;
      rb_error <= 1'b0;
      rb_rdata <= '0;
    end
  end

endmodule
