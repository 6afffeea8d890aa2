// Run phases, time limits, result and interrupt request.
module aex_run_controller
  import aex_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst_n,

  // REGISTER COMMANDS
  input  logic                               start,
  input  logic                               abort,
  input  logic                               irq_clear,
  input  logic                               irq_enable,
  input  logic [31:0]                        drain_limit,
  input  logic [31:0]                        readback_limit,

  // PARTITION STATUS
  input  logic [NUM_PARTITIONS-1:0]          link_up,
  input  logic [NUM_PARTITIONS-1:0]          init_done,
  input  logic [NUM_PARTITIONS-1:0]          run_done,
  input  logic [NUM_PARTITIONS-1:0]          drained,
  input  logic [NUM_PARTITIONS-1:0]          readback_done,
  input  logic [NUM_AGENTS*ORT_DEPTH-1:0]    ort_busy,
  input  logic                               clear_done,
  input  logic                               checker_idle,
  input  logic                               compare_done,
  input  logic                               compare_pass,

  // AGENT ERROR SCAN
  output logic                               scan_start,
  input  logic                               scan_done,
  input  logic                               scan_error,

  // PHASE COPIES, ONE PER PARTITION
  output logic [NUM_PARTITIONS:0][2:0]       run_phase,

  // STATUS
  output logic [2:0]                         phase,
  output logic                               run_active,
  output logic [2:0]                         cause,
  output logic                               start_blocked,
  output logic                               irq_pending,
  output logic                               irq_request,
  output logic [31:0]                        run_cycles,
  output logic [31:0]                        drain_cycles,
  output logic [31:0]                        readback_cycles,
  output logic [7:0]                         stuck
);

  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_PASS = 3'd1;
  localparam logic [2:0] CAUSE_COMPARE_FAIL = 3'd2;
  localparam logic [2:0] CAUSE_ABORT = 3'd3;
  localparam logic [2:0] CAUSE_DRAIN_TIMEOUT = 3'd4;
  localparam logic [2:0] CAUSE_READBACK_TIMEOUT = 3'd5;
  localparam logic [2:0] CAUSE_AGENT_ERROR = 3'd6;

  // A phase advances only after its condition has held this many cycles in a row.
  // Status levels arrive over registered paths of different lengths, and a completion
  // can sit between a partition's output register and the checker's ingress register
  // while both sides already report empty.
  localparam int SETTLE_CYCLES = 8;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES) + 1;

  logic [NUM_PARTITIONS-1:0]       link_up_q;
  logic [NUM_PARTITIONS-1:0]       init_done_q;
  logic [NUM_PARTITIONS-1:0]       run_done_q;
  logic [NUM_PARTITIONS-1:0]       drained_q;
  logic [NUM_PARTITIONS-1:0]       readback_done_q;
  logic [NUM_AGENTS*ORT_DEPTH-1:0] ort_busy_q;
  logic [NUM_AGENTS*ORT_DEPTH-1:0] ort_busy_previous_q;
  logic                            clear_done_q;
  logic                            checker_idle_q;
  logic                            compare_done_q;
  logic                            compare_pass_q;

  logic [2:0]                      phase_q;
  logic                            aborted_q;
  logic [2:0]                      cause_q;
  logic                            start_blocked_q;
  logic                            irq_pending_q;
  logic                            irq_request_q;
  logic                            scan_start_q;
  logic [SETTLE_BITS-1:0]          settle_count_q;
  logic                            limit_reached_q;
  logic [31:0]                     drain_remaining_q;
  logic                            drain_expired_q;
  logic [31:0]                     readback_remaining_q;
  logic                            readback_expired_q;
  logic [31:0]                     quiet_remaining_q;
  logic                            quiet_expired_q;
  logic [31:0]                     run_cycles_q;
  logic [31:0]                     drain_cycles_q;
  logic [31:0]                     readback_cycles_q;
  logic [NUM_PARTITIONS-1:0][5:0]  partition_first_q;  // {tag, local agent, valid}
  logic [7:0]                      stuck_candidate_q;
  logic [7:0]                      stuck_q;
  logic [NUM_PARTITIONS:0][2:0]    run_phase_q;

  logic                            advance_condition;
  logic                            settled;
  logic                            active;
  logic                            start_accepted;
  logic                            limit_reached;
  logic                            issuing;
  logic                            ort_changed;
  logic [2:0]                      phase_next;
  logic [2:0]                      cause_next;
  logic                            timed_out;
  logic [NUM_PARTITIONS-1:0][5:0]  partition_first_next;
  logic [7:0]                      stuck_next;

  // STATUS INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    link_up_q <= link_up;
    init_done_q <= init_done;
    run_done_q <= run_done;
    drained_q <= drained;
    readback_done_q <= readback_done;
    ort_busy_q <= ort_busy;
    ort_busy_previous_q <= ort_busy_q;
    clear_done_q <= clear_done;
    checker_idle_q <= checker_idle;
    compare_done_q <= compare_done;
    compare_pass_q <= compare_pass;
  end

  // ADVANCE CONDITIONS
  always_comb begin
    advance_condition = 1'b0;
    case (phase_q)
      PHASE_CLEAR:    advance_condition = clear_done_q & (&link_up_q);
      PHASE_INIT:     advance_condition = (&init_done_q) & checker_idle_q;
      PHASE_RUN:      advance_condition = &run_done_q;
      PHASE_DRAIN:    advance_condition = (&drained_q) & checker_idle_q;
      PHASE_READBACK: advance_condition = (&readback_done_q) & checker_idle_q;
      PHASE_COMPARE:  advance_condition = compare_done_q & scan_done;
      default:        advance_condition = 1'b0;
    endcase
  end

  assign settled = advance_condition & settle_count_q[SETTLE_BITS-1];

  assign active = (phase_q != PHASE_IDLE) && (phase_q != PHASE_DONE);
  assign start_accepted = start && !active && !start_blocked_q;

  // NEXT PHASE
  always_comb begin
    phase_next = phase_q;
    cause_next = cause_q;
    timed_out = 1'b0;
    case (phase_q)
      PHASE_IDLE, PHASE_DONE: begin
        if (start_accepted) begin
          phase_next = PHASE_CLEAR;
          cause_next = CAUSE_NONE;
        end
      end
      PHASE_DRAIN: begin
        if (settled) begin
          if (aborted_q || abort) begin
            phase_next = PHASE_DONE;
            cause_next = CAUSE_ABORT;
          end else begin
            phase_next = PHASE_READBACK;
          end
        end else if (limit_reached_q) begin
          phase_next = PHASE_DONE;
          cause_next = CAUSE_DRAIN_TIMEOUT;
          timed_out = 1'b1;
        end
      end
      PHASE_READBACK: begin
        if (abort) begin
          phase_next = PHASE_DRAIN;
        end else if (settled) begin
          phase_next = PHASE_COMPARE;
        end else if (limit_reached_q) begin
          phase_next = PHASE_DONE;
          cause_next = CAUSE_READBACK_TIMEOUT;
          timed_out = 1'b1;
        end
      end
      PHASE_COMPARE: begin
        if (abort) begin
          phase_next = PHASE_DRAIN;
        end else if (settled) begin
          phase_next = PHASE_DONE;
          if (!compare_pass_q) begin
            cause_next = CAUSE_COMPARE_FAIL;
          end else if (scan_error) begin
            cause_next = CAUSE_AGENT_ERROR;
          end else begin
            cause_next = CAUSE_PASS;
          end
        end
      end
      default: begin
        if (abort) begin
          phase_next = PHASE_DRAIN;
        end else if (settled) begin
          phase_next = phase_q + 3'd1;
        end else if (limit_reached_q) begin
          phase_next = PHASE_DONE;
          cause_next = CAUSE_DRAIN_TIMEOUT;
          timed_out = 1'b1;
        end
      end
    endcase
  end

  // PHASE REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      cause_q <= CAUSE_NONE;
      aborted_q <= 1'b0;
      start_blocked_q <= 1'b0;
      scan_start_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      cause_q <= cause_next;
      scan_start_q <= (phase_next == PHASE_COMPARE) && (phase_q != PHASE_COMPARE);
      if (start_accepted) begin
        aborted_q <= 1'b0;
      end else if (abort && active) begin
        aborted_q <= 1'b1;
      end
      if (timed_out) begin
        start_blocked_q <= 1'b1;
      end
    end
  end

  // SETTLE COUNTER AND LIMITS
  // Each limit is loaded into a down-counter in CLEAR, which every run passes before DRAIN
  // and READBACK, and the counter counts the same cycles as DRAIN_CYCLES or
  // READBACK_CYCLES. It reaches zero when the cycle count reaches the limit, and a second
  // drain after an abort in readback continues the first one's count. The zero flag is
  // registered with the counter, so that no 32-bit compare lies before the phase logic.
  assign issuing = (phase_q == PHASE_INIT) || (phase_q == PHASE_RUN);
  assign limit_reached = ((phase_q == PHASE_DRAIN) && drain_expired_q)
                      || ((phase_q == PHASE_READBACK) && readback_expired_q)
                      || (issuing && quiet_expired_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_remaining_q <= '0;
      drain_expired_q <= 1'b1;
      readback_remaining_q <= '0;
      readback_expired_q <= 1'b1;
    end else if (phase_q == PHASE_CLEAR) begin
      drain_remaining_q <= drain_limit;
      drain_expired_q <= (drain_limit == 32'd0);
      readback_remaining_q <= readback_limit;
      readback_expired_q <= (readback_limit == 32'd0);
    end else begin
      if ((phase_q == PHASE_DRAIN) && !drain_expired_q) begin
        drain_remaining_q <= drain_remaining_q - 32'd1;
        drain_expired_q <= (drain_remaining_q == 32'd1);
      end
      if ((phase_q == PHASE_READBACK) && !readback_expired_q) begin
        readback_remaining_q <= readback_remaining_q - 32'd1;
        readback_expired_q <= (readback_remaining_q == 32'd1);
      end
    end
  end

  // ORT PROGRESS LIMIT
  // In INIT and RUN the drain limit also bounds the cycles in a row in which no ORT entry
  // is taken or freed. A request that is never answered would otherwise hold the phase for
  // ever, through an INIT store or LL still owed, or a full ORT.
  assign ort_changed = ort_busy_q != ort_busy_previous_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quiet_remaining_q <= '0;
      quiet_expired_q <= 1'b1;
    end else if (!issuing || ort_changed) begin
      quiet_remaining_q <= drain_limit;
      quiet_expired_q <= (drain_limit == 32'd0);
    end else if (!quiet_expired_q) begin
      quiet_remaining_q <= quiet_remaining_q - 32'd1;
      quiet_expired_q <= (quiet_remaining_q == 32'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_count_q <= '0;
      limit_reached_q <= 1'b0;
    end else if (phase_next != phase_q) begin
      settle_count_q <= '0;
      limit_reached_q <= 1'b0;
    end else begin
      if (!advance_condition) begin
        settle_count_q <= '0;
      end else if (!settle_count_q[SETTLE_BITS-1]) begin
        settle_count_q <= settle_count_q + 1'b1;
      end
      limit_reached_q <= limit_reached;
    end
  end

  // CYCLE COUNTERS
  // Each counter stops at all ones.

  always_ff @(posedge core_clk) begin
    if (!rst_n || start_accepted) begin
      run_cycles_q <= '0;
      drain_cycles_q <= '0;
      readback_cycles_q <= '0;
    end else begin
      if ((phase_q == PHASE_RUN) && !(&run_cycles_q)) begin
        run_cycles_q <= run_cycles_q + 32'd1;
      end
      if ((phase_q == PHASE_DRAIN) && !(&drain_cycles_q)) begin
        drain_cycles_q <= drain_cycles_q + 32'd1;
      end
      if ((phase_q == PHASE_READBACK) && !(&readback_cycles_q)) begin
        readback_cycles_q <= readback_cycles_q + 32'd1;
      end
    end
  end

  // STUCK ORT ENTRY
  // Lowest global agent first, then lowest tag. Each partition's first busy entry is found
  // and registered, and the next cycle picks the lowest partition that has one. The busy
  // bits are a few cycles old by then, which makes no difference to an entry that has been
  // stuck since long before the limit passed.
  always_comb begin
    for (int partition = 0; partition < NUM_PARTITIONS; partition++) begin
      partition_first_next[partition] = '0;
      for (int agent = AGENTS_PER_PARTITION - 1; agent >= 0; agent--) begin
        for (int tag = ORT_DEPTH - 1; tag >= 0; tag--) begin
          if (ort_busy_q[(partition * AGENTS_PER_PARTITION + agent) * ORT_DEPTH + tag]) begin
            partition_first_next[partition] = {3'(tag), 2'(agent), 1'b1};
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    partition_first_q <= partition_first_next;
  end

  always_comb begin
    stuck_next = '0;
    for (int partition = NUM_PARTITIONS - 1; partition >= 0; partition--) begin
      if (partition_first_q[partition][0]) begin
        stuck_next = {partition_first_q[partition][5:3], 2'(partition), partition_first_q[partition][2:1], 1'b1};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    stuck_candidate_q <= stuck_next;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || start_accepted) begin
      stuck_q <= '0;
    end else if (timed_out) begin
      stuck_q <= stuck_candidate_q;
    end
  end

  // INTERRUPT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      irq_pending_q <= 1'b0;
      irq_request_q <= 1'b0;
    end else begin
      if ((phase_next == PHASE_DONE) && (phase_q != PHASE_DONE)) begin
        irq_pending_q <= 1'b1;
      end else if (irq_clear || start_accepted) begin
        irq_pending_q <= 1'b0;
      end
      irq_request_q <= irq_pending_q & irq_enable;
    end
  end

  // PHASE COPIES
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_phase_q <= '0;
    end else begin
      run_phase_q <= {(NUM_PARTITIONS + 1){phase_q}};
    end
  end

  assign run_phase = run_phase_q;
  assign phase = phase_q;
  assign run_active = active;
  assign cause = cause_q;
  assign start_blocked = start_blocked_q;
  assign irq_pending = irq_pending_q;
  assign irq_request = irq_request_q;
  assign scan_start = scan_start_q;
  assign run_cycles = run_cycles_q;
  assign drain_cycles = drain_cycles_q;
  assign readback_cycles = readback_cycles_q;
  assign stuck = stuck_q;

endmodule
