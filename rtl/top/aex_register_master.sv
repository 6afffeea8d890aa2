// Core side of the register port: bridge handshake, register bus master and top registers.
module aex_register_master
  import aex_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  // BRIDGE HANDSHAKE
  input  logic                          request_toggle,
  input  logic                          flush_request,
  input  logic [11:2]                   request_address,
  input  logic                          request_write,
  input  logic [31:0]                   request_wdata,
  output logic                          acknowledge_toggle,
  output logic                          flush_acknowledge,
  output logic                          response_error,
  output logic [31:0]                   response_rdata,
  output logic                          core_ready,

  // PARTITION REGISTER BUSES, CHECKER FIRST
  output logic [NUM_PARTITIONS:0]       rb_req,
  output logic                          rb_write,
  output logic [RB_ADDR_BITS-1:0]       rb_addr,
  output logic [31:0]                   rb_wdata,
  input  logic [NUM_PARTITIONS:0]       rb_ack,
  input  logic [NUM_PARTITIONS:0]       rb_error,
  input  logic [NUM_PARTITIONS:0][31:0] rb_rdata,

  // AGENT ERROR SCAN
  input  logic                          scan_start,
  output logic                          scan_done,
  output logic                          scan_error,

  // TOP CONFIGURATION
  output logic                          start,
  output logic                          abort,
  output logic                          irq_clear,
  output logic                          irq_enable,
  output logic [47:0]                   base_address,
  output logic [31:0]                   drain_limit,
  output logic [31:0]                   readback_limit,
  output logic [1:0]                    trace_mode,
  output logic [1:0]                    trace_bank,
  output logic [3:0]                    trace_agent,
  output logic                          trace_lost_clear,

  // TOP STATUS
  input  logic [2:0]                    phase,
  input  logic                          run_active,
  input  logic [2:0]                    cause,
  input  logic                          start_blocked,
  input  logic                          irq_pending,
  input  logic [NUM_PARTITIONS-1:0]     link_up,
  input  logic [31:0]                   trace_lost,
  input  logic [31:0]                   run_cycles,
  input  logic [31:0]                   drain_cycles,
  input  logic [31:0]                   readback_cycles,
  input  logic [7:0]                    stuck
);

  // TOP REGISTER WORDS
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] WORD_BASE_LO = 6'h04;
  localparam logic [5:0] WORD_BASE_HI = 6'h05;
  localparam logic [5:0] WORD_DRAIN_LIMIT = 6'h06;
  localparam logic [5:0] WORD_READBACK_LIMIT = 6'h07;
  localparam logic [5:0] WORD_TRACE_CONTROL = 6'h08;
  localparam logic [5:0] WORD_TRACE_LOST = 6'h09;
  localparam logic [5:0] WORD_RUN_CYCLES = 6'h0A;
  localparam logic [5:0] WORD_DRAIN_CYCLES = 6'h0B;
  localparam logic [5:0] WORD_READBACK_CYCLES = 6'h0C;
  localparam logic [5:0] WORD_STUCK = 6'h0D;

  localparam logic [31:0] ID_VALUE = 32'h4145_5801;
  localparam logic [31:0] LIMIT_RESET = 32'h0001_0000;

  // Cycles after reset release before the first access is taken. They cover the
  // partitions' own reset stages, so no partition is asked while it is still in reset.
  localparam int READY_CYCLES = 16;
  localparam int READY_BITS = $clog2(READY_CYCLES) + 1;

  // Agent error counters read at compare: three per agent, then the dropped count.
  localparam int SCAN_READS = 13;
  localparam int SCAN_INDEX_BITS = 4;

  typedef enum logic [2:0] {
    MASTER_IDLE,
    MASTER_DECODE,
    MASTER_WAIT,
    MASTER_RESPOND,
    MASTER_SCAN_WAIT
  } master_state_t;

  logic                          request_sync;
  logic                          flush_sync;
  logic                          request_sync_q;
  logic                          flush_sync_q;
  logic [READY_BITS-1:0]         ready_count_q;
  logic                          ready_q;
  logic                          adopt;
  logic                          accept;

  master_state_t                 state_q;
  logic [11:2]                   captured_address_q;
  logic                          captured_write_q;
  logic [31:0]                   captured_wdata_q;
  logic                          captured_toggle_q;
  logic                          stale_q;
  logic [31:0]                   result_rdata_q;
  logic                          result_error_q;
  logic                          acknowledge_toggle_q;
  logic                          response_error_q;
  logic [31:0]                   response_rdata_q;
  logic                          flush_acknowledge_q;

  logic [NUM_PARTITIONS:0]       rb_req_q;
  logic                          rb_write_q;
  logic [RB_ADDR_BITS-1:0]       rb_addr_q;
  logic [31:0]                   rb_wdata_q;
  logic [NUM_PARTITIONS:0]       target_q;
  logic [NUM_PARTITIONS:0]       rb_ack_q;
  logic [NUM_PARTITIONS:0]       rb_error_q;
  logic [NUM_PARTITIONS:0][31:0] rb_rdata_q;

  logic                          scan_active_q;
  logic [SCAN_INDEX_BITS-1:0]    scan_index_q;
  logic [NUM_PARTITIONS-1:0]     scan_pending_q;
  logic                          scan_error_q;
  logic                          scan_done_q;
  logic [RB_ADDR_BITS-1:0]       scan_address;
  logic [NUM_PARTITIONS-1:0]     scan_pending_next;
  logic                          scan_found;

  logic                          irq_enable_q;
  logic [47:3]                   base_q;
  logic [31:0]                   drain_limit_q;
  logic [31:0]                   readback_limit_q;
  logic [7:0]                    trace_control_q;
  logic                          start_q;
  logic                          abort_q;
  logic                          irq_clear_q;
  logic                          trace_lost_clear_q;

  logic [3:0]                    block;
  logic [5:0]                    word;
  logic                          top_block;
  logic                          bus_block;
  logic                          config_word;
  logic                          top_write_error;
  logic                          top_write;
  logic [31:0]                   top_rdata;
  logic [31:0]                   bus_rdata;
  logic                          bus_ack;
  logic                          bus_error;

  // HANDSHAKE SYNCHRONIZERS
  // Not reset: during this side's reset they must keep following the bridge.
  aex_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk     (core_clk),
    .rst_n   (1'b1),
    .async_in({flush_request, request_toggle}),
    .sync_out({flush_sync, request_sync})
  );

  always_ff @(posedge core_clk) begin
    request_sync_q <= request_sync;
    flush_sync_q <= flush_sync;
  end

  // READY DELAY
  assign ready_q = ready_count_q[READY_BITS-1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_count_q <= '0;
    end else if (!ready_q) begin
      ready_count_q <= ready_count_q + 1'b1;
    end
  end

  // ACCEPT
  // While this side is in reset or not yet ready, or the bridge is flushing after its
  // own reset, the acknowledge follows the request toggle, so both sides leave with no
  // request outstanding. A request found outstanding then is answered with ERROR.
  // A new request must be seen on two cycles in a row with no flush, because a flush
  // and the toggle's return to its reset value cross on separate synchronizers that
  // can differ by a cycle.
  assign adopt = !rst_n || !ready_q || flush_sync;

  assign accept = (state_q == MASTER_IDLE)
               && !adopt
               && !flush_sync_q
               && (request_sync == request_sync_q)
               && (request_sync != acknowledge_toggle_q);

  // RESPONSE TO THE BRIDGE
  always_ff @(posedge core_clk) begin
    if (adopt) begin
      acknowledge_toggle_q <= request_sync;
      if (request_sync != acknowledge_toggle_q) begin
        response_error_q <= 1'b1;
      end
    end else if ((state_q == MASTER_RESPOND) && !stale_q) begin
      acknowledge_toggle_q <= captured_toggle_q;
      response_error_q <= result_error_q;
      response_rdata_q <= result_rdata_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_acknowledge_q <= 1'b0;
    end else begin
      flush_acknowledge_q <= flush_sync;
    end
  end

  // DECODE
  assign block = captured_address_q[11:8];
  assign word = captured_address_q[7:2];
  assign top_block = (block == 4'd0);
  assign bus_block = (block >= 4'd1) && (block <= 4'(NUM_PARTITIONS + 1));

  assign config_word = (word == WORD_BASE_LO)
                    || (word == WORD_BASE_HI)
                    || (word == WORD_DRAIN_LIMIT)
                    || (word == WORD_READBACK_LIMIT)
                    || (word == WORD_TRACE_CONTROL);

  assign top_write_error = captured_write_q && config_word && run_active;
  assign top_write = (state_q == MASTER_DECODE) && top_block && captured_write_q && !top_write_error;

  always_comb begin
    top_rdata = '0;
    case (word)
      WORD_ID:              top_rdata = ID_VALUE;
      WORD_STATUS:          top_rdata = {19'd0, link_up, irq_pending, start_blocked, cause, run_active, phase};
      WORD_IRQ_ENABLE:      top_rdata = {31'd0, irq_enable_q};
      WORD_BASE_LO:         top_rdata = {base_q[31:3], 3'd0};
      WORD_BASE_HI:         top_rdata = {16'd0, base_q[47:32]};
      WORD_DRAIN_LIMIT:     top_rdata = drain_limit_q;
      WORD_READBACK_LIMIT:  top_rdata = readback_limit_q;
      WORD_TRACE_CONTROL:   top_rdata = {24'd0, trace_control_q};
      WORD_TRACE_LOST:      top_rdata = trace_lost;
      WORD_RUN_CYCLES:      top_rdata = run_cycles;
      WORD_DRAIN_CYCLES:    top_rdata = drain_cycles;
      WORD_READBACK_CYCLES: top_rdata = readback_cycles;
      WORD_STUCK:           top_rdata = {24'd0, stuck};
      default:              top_rdata = '0;
    endcase
  end

  // BUS RESPONSE
  // Each partition's response is registered before the select, because the far agent
  // partitions' wires take most of a cycle. The master waits for the acknowledge, so the
  // extra cycle changes nothing else.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rb_ack_q <= '0;
    end else begin
      rb_ack_q <= rb_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    rb_error_q <= rb_error;
    rb_rdata_q <= rb_rdata;
  end

  always_comb begin
    bus_rdata = '0;
    for (int index = 0; index <= NUM_PARTITIONS; index++) begin
      bus_rdata = bus_rdata | (rb_rdata_q[index] & {32{target_q[index]}});
    end
  end

  assign bus_ack = |(rb_ack_q & target_q);
  assign bus_error = |(rb_error_q & target_q);

  // SCAN ADDRESSES
  always_comb begin
    case (scan_index_q)
      4'd0:    scan_address = 6'd6;
      4'd1:    scan_address = 6'd7;
      4'd2:    scan_address = 6'd11;
      4'd3:    scan_address = 6'd18;
      4'd4:    scan_address = 6'd19;
      4'd5:    scan_address = 6'd23;
      4'd6:    scan_address = 6'd30;
      4'd7:    scan_address = 6'd31;
      4'd8:    scan_address = 6'd35;
      4'd9:    scan_address = 6'd42;
      4'd10:   scan_address = 6'd43;
      4'd11:   scan_address = 6'd47;
      default: scan_address = 6'd48;
    endcase
  end

  always_comb begin
    scan_pending_next = scan_pending_q & ~rb_ack_q[NUM_PARTITIONS:1];
    scan_found = 1'b0;
    for (int partition = 0; partition < NUM_PARTITIONS; partition++) begin
      if (rb_ack_q[partition + 1] && (rb_error_q[partition + 1] || (|rb_rdata_q[partition + 1]))) begin
        scan_found = 1'b1;
      end
    end
  end

  // MASTER STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state_q <= MASTER_IDLE;
      stale_q <= 1'b0;
      rb_req_q <= '0;
      target_q <= '0;
      scan_active_q <= 1'b0;
      scan_index_q <= '0;
      scan_pending_q <= '0;
      scan_error_q <= 1'b0;
      scan_done_q <= 1'b0;
    end else begin
      rb_req_q <= '0;

      if (accept) begin
        stale_q <= 1'b0;
      end else if (flush_sync) begin
        stale_q <= 1'b1;
      end

      if (scan_start) begin
        scan_active_q <= 1'b1;
        scan_index_q <= '0;
        scan_error_q <= 1'b0;
        scan_done_q <= 1'b0;
      end

      case (state_q)
        MASTER_IDLE: begin
          if (accept) begin
            state_q <= MASTER_DECODE;
          end else if (scan_active_q && !scan_start) begin
            rb_req_q <= {{NUM_PARTITIONS{1'b1}}, 1'b0};
            scan_pending_q <= '1;
            state_q <= MASTER_SCAN_WAIT;
          end
        end
        MASTER_DECODE: begin
          if (bus_block) begin
            rb_req_q <= (NUM_PARTITIONS + 1)'(1) << (block - 4'd1);
            target_q <= (NUM_PARTITIONS + 1)'(1) << (block - 4'd1);
            state_q <= MASTER_WAIT;
          end else begin
            state_q <= MASTER_RESPOND;
          end
        end
        MASTER_WAIT: begin
          if (bus_ack) begin
            target_q <= '0;
            state_q <= MASTER_RESPOND;
          end
        end
        MASTER_RESPOND: begin
          state_q <= MASTER_IDLE;
        end
        MASTER_SCAN_WAIT: begin
          scan_pending_q <= scan_pending_next;
          if (scan_found && !scan_start) begin
            scan_error_q <= 1'b1;
          end
          if ((scan_pending_next == '0) && !scan_start) begin
            state_q <= MASTER_IDLE;
            if (scan_index_q == SCAN_INDEX_BITS'(SCAN_READS - 1)) begin
              scan_active_q <= 1'b0;
              scan_done_q <= 1'b1;
            end else begin
              scan_index_q <= scan_index_q + 1'b1;
            end
          end else if (scan_pending_next == '0) begin
            state_q <= MASTER_IDLE;
          end
        end
        default: begin
          state_q <= MASTER_IDLE;
        end
      endcase
    end
  end

  // CAPTURED REQUEST AND RESULT
  always_ff @(posedge core_clk) begin
    if (accept) begin
      captured_address_q <= request_address;
      captured_write_q <= request_write;
      captured_wdata_q <= request_wdata;
      captured_toggle_q <= request_sync;
    end
  end

  // The bus response is taken in every cycle of the wait, so the acknowledge doesn't
  // gate the 33 result flops. The last cycle taken is the acknowledge's, because the
  // master leaves the wait with it.
  always_ff @(posedge core_clk) begin
    if (state_q == MASTER_DECODE) begin
      result_rdata_q <= top_block ? top_rdata : '0;
      result_error_q <= top_block && top_write_error;
    end else if (state_q == MASTER_WAIT) begin
      result_rdata_q <= bus_rdata;
      result_error_q <= bus_error;
    end
  end

  // REGISTER BUS REQUEST
  always_ff @(posedge core_clk) begin
    if ((state_q == MASTER_IDLE) && !accept) begin
      rb_write_q <= 1'b0;
      rb_addr_q <= scan_address;
    end else if (state_q == MASTER_DECODE) begin
      rb_write_q <= captured_write_q;
      rb_addr_q <= word;
      rb_wdata_q <= captured_wdata_q;
    end
  end

  // TOP CONFIGURATION REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      irq_enable_q <= 1'b0;
      base_q <= '0;
      drain_limit_q <= LIMIT_RESET;
      readback_limit_q <= LIMIT_RESET;
      trace_control_q <= '0;
    end else if (top_write) begin
      case (word)
        WORD_IRQ_ENABLE:     irq_enable_q <= captured_wdata_q[0];
        WORD_BASE_LO:        base_q[31:3] <= captured_wdata_q[31:3];
        WORD_BASE_HI:        base_q[47:32] <= captured_wdata_q[15:0];
        WORD_DRAIN_LIMIT:    drain_limit_q <= captured_wdata_q;
        WORD_READBACK_LIMIT: readback_limit_q <= captured_wdata_q;
        WORD_TRACE_CONTROL:  trace_control_q <= captured_wdata_q[7:0];
        default:             ;
      endcase
    end
  end

  // COMMAND PULSES
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
      irq_clear_q <= 1'b0;
      trace_lost_clear_q <= 1'b0;
    end else begin
      start_q <= top_write && (word == WORD_CONTROL) && captured_wdata_q[0];
      abort_q <= top_write && (word == WORD_CONTROL) && captured_wdata_q[1];
      irq_clear_q <= top_write && (word == WORD_CONTROL) && captured_wdata_q[2];
      trace_lost_clear_q <= top_write && (word == WORD_TRACE_LOST);
    end
  end

  // OUTPUTS
  assign acknowledge_toggle = acknowledge_toggle_q;
  assign flush_acknowledge = flush_acknowledge_q;
  assign response_error = response_error_q;
  assign response_rdata = response_rdata_q;
  assign core_ready = ready_q;
  assign rb_req = rb_req_q;
  assign rb_write = rb_write_q;
  assign rb_addr = rb_addr_q;
  assign rb_wdata = rb_wdata_q;
  assign scan_done = scan_done_q;
  assign scan_error = scan_error_q;
  assign start = start_q;
  assign abort = abort_q;
  assign irq_clear = irq_clear_q;
  assign irq_enable = irq_enable_q;
  assign base_address = {base_q, 3'd0};
  assign drain_limit = drain_limit_q;
  assign readback_limit = readback_limit_q;
  assign trace_mode = trace_control_q[1:0];
  assign trace_bank = trace_control_q[3:2];
  assign trace_agent = trace_control_q[7:4];
  assign trace_lost_clear = trace_lost_clear_q;

endmodule
