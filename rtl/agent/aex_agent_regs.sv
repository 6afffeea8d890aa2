// Register block of the agent partition on the register bus.
module aex_agent_regs
  import aex_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic [2:0]                                     run_phase,

  // REGISTER BUS
  input  logic                                           rb_req,
  input  logic                                           rb_write,
  input  logic [RB_ADDR_BITS-1:0]                        rb_addr,
  input  logic [31:0]                                    rb_wdata,
  output logic                                           rb_ack,
  output logic                                           rb_error,
  output logic [31:0]                                    rb_rdata,

  // CONFIGURATION
  output logic [AGENTS_PER_PARTITION-1:0][31:0]          op_count,
  output logic [AGENTS_PER_PARTITION-1:0][23:0]          mix,
  output logic [AGENTS_PER_PARTITION-1:0][8:0]           word_base,
  output logic [AGENTS_PER_PARTITION-1:0][8:0]           word_mask,
  output logic [AGENTS_PER_PARTITION-1:0][31:0]          seed,

  // STATUS
  input  logic [AGENTS_PER_PARTITION-1:0][31:0]          issued,
  input  logic [AGENTS_PER_PARTITION-1:0][31:0]          completed,
  input  logic [AGENTS_PER_PARTITION-1:0][15:0]          cas_errors,
  input  logic [AGENTS_PER_PARTITION-1:0][15:0]          sc_errors,
  input  logic [AGENTS_PER_PARTITION-1:0][ORT_DEPTH-1:0] ort_busy,
  input  logic [AGENTS_PER_PARTITION-1:0][31:0]          cas_success,
  input  logic [AGENTS_PER_PARTITION-1:0][31:0]          sc_success,
  input  logic [AGENTS_PER_PARTITION-1:0][15:0]          status_errors,
  input  logic [15:0]                                    dropped_count,

  // COMPLETION RING
  output logic                                           ring_hold,
  output logic                                           ring_read,
  output logic [7:0]                                     ring_index,
  input  logic [63:0]                                    ring_data,
  input  logic [7:0]                                     ring_head
);

  // REGISTER OFFSETS, IN WORDS
  localparam int AGENT_STRIDE = 12;
  localparam logic [3:0] OFFSET_OP_COUNT = 4'd0;
  localparam logic [3:0] OFFSET_MIX = 4'd1;
  localparam logic [3:0] OFFSET_WORDS = 4'd2;
  localparam logic [3:0] OFFSET_SEED = 4'd3;
  localparam logic [3:0] OFFSET_ISSUED = 4'd4;
  localparam logic [3:0] OFFSET_COMPLETED = 4'd5;
  localparam logic [3:0] OFFSET_CAS_ERRORS = 4'd6;
  localparam logic [3:0] OFFSET_SC_ERRORS = 4'd7;
  localparam logic [3:0] OFFSET_ORT_BUSY = 4'd8;
  localparam logic [3:0] OFFSET_CAS_SUCCESS = 4'd9;
  localparam logic [3:0] OFFSET_SC_SUCCESS = 4'd10;
  localparam logic [3:0] OFFSET_STATUS_ERRORS = 4'd11;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_DROPPED = 6'h30;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_RING_INDEX = 6'h31;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_RING_DATA_LO = 6'h32;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_RING_DATA_HI = 6'h33;
  localparam logic [RB_ADDR_BITS-1:0] ADDR_RING_HEAD = 6'h34;

  // RESET VALUES
  localparam logic [31:0] RESET_OP_COUNT = 32'd1024;
  localparam logic [23:0] RESET_MIX = 24'h88_8688;
  localparam logic [8:0]  RESET_WORD_MASK = 9'h1FF;

  logic                    pending_q;
  logic                    write_q;
  logic [RB_ADDR_BITS-1:0] address_q;
  logic [31:0]             write_data_q;
  logic                    ring_read_q;
  logic                    ring_wait_q;
  logic                    ring_high_q;

  logic                    run_active;
  logic                    agent_hit;
  logic [1:0]              agent_select;
  logic [3:0]              agent_offset;
  logic                    config_hit;
  logic                    ring_data_hit;
  logic                    refused;
  logic                    write_enable;
  logic [31:0]             read_value;

  logic [AGENTS_PER_PARTITION-1:0][31:0] op_count_q;
  logic [AGENTS_PER_PARTITION-1:0][23:0] mix_q;
  logic [AGENTS_PER_PARTITION-1:0][8:0]  word_base_q;
  logic [AGENTS_PER_PARTITION-1:0][8:0]  word_mask_q;
  logic [AGENTS_PER_PARTITION-1:0][31:0] seed_q;
  logic [7:0]                            ring_index_q;

  logic        rb_ack_q;
  logic        rb_error_q;
  logic [31:0] rb_rdata_q;

  logic        response_clk;

  assign run_active = run_phase != PHASE_IDLE && run_phase != PHASE_DONE;

  // REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= rb_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      write_q <= rb_write;
      address_q <= rb_addr;
      write_data_q <= rb_wdata;
    end
  end

  // DECODE
  always_comb begin
    agent_hit = 1'b0;
    agent_select = '0;
    agent_offset = '0;
    for (int a = 0; a < AGENTS_PER_PARTITION; a++) begin
      if (address_q >= RB_ADDR_BITS'(AGENT_STRIDE * a) && address_q < RB_ADDR_BITS'(AGENT_STRIDE * (a + 1))) begin
        agent_hit = 1'b1;
        agent_select = 2'(a);
        agent_offset = 4'(address_q - RB_ADDR_BITS'(AGENT_STRIDE * a));
      end
    end
  end

  assign config_hit = (agent_hit && agent_offset <= OFFSET_SEED) || address_q == ADDR_RING_INDEX;
  assign ring_data_hit = address_q == ADDR_RING_DATA_LO || address_q == ADDR_RING_DATA_HI;

  // Configuration writes and ring reads are refused while a run is active.
  assign refused = run_active && (write_q ? config_hit : ring_data_hit);
  assign write_enable = pending_q && write_q && config_hit && !refused;
  assign ring_hold = pending_q && !write_q && ring_data_hit && !refused;

  // CONFIGURATION REGISTERS
  // Each agent's registers have a gate that opens for a register write within the agent's
  // address range. The decode uses only the registered bus request, so no port feeds it.
  for (genvar a = 0; a < AGENTS_PER_PARTITION; a++) begin : g_config
    logic        config_clk;
    logic [31:0] op_count_value;
    logic [23:0] mix_value;
    logic [8:0]  word_base_value;
    logic [8:0]  word_mask_value;
    logic [31:0] seed_value;

    aex_clock_gate u_gate (
      .clk        (clk),
      .enable     ((pending_q && write_q && agent_hit && agent_select == 2'(a)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        op_count_value <= RESET_OP_COUNT;
        mix_value <= RESET_MIX;
        word_base_value <= '0;
        word_mask_value <= RESET_WORD_MASK;
        seed_value <= '0;
      end else if (write_enable && agent_hit && agent_select == 2'(a)) begin
        case (agent_offset)
          OFFSET_OP_COUNT: op_count_value <= write_data_q;
          OFFSET_MIX:      mix_value <= write_data_q[23:0];
          OFFSET_WORDS: begin
            word_base_value <= write_data_q[8:0];
            word_mask_value <= write_data_q[24:16];
          end
          default:         seed_value <= write_data_q;
        endcase
      end
    end

    assign op_count_q[a] = op_count_value;
    assign mix_q[a] = mix_value;
    assign word_base_q[a] = word_base_value;
    assign word_mask_q[a] = word_mask_value;
    assign seed_q[a] = seed_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_index_q <= '0;
    end else if (write_enable && !agent_hit) begin
      ring_index_q <= write_data_q[7:0];
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    if (agent_hit) begin
      case (agent_offset)
        OFFSET_OP_COUNT:      read_value = op_count_q[agent_select];
        OFFSET_MIX:           read_value = {8'd0, mix_q[agent_select]};
        OFFSET_WORDS:         read_value = {7'd0, word_mask_q[agent_select], 7'd0, word_base_q[agent_select]};
        OFFSET_SEED:          read_value = seed_q[agent_select];
        OFFSET_ISSUED:        read_value = issued[agent_select];
        OFFSET_COMPLETED:     read_value = completed[agent_select];
        OFFSET_CAS_ERRORS:    read_value = {16'd0, cas_errors[agent_select]};
        OFFSET_SC_ERRORS:     read_value = {16'd0, sc_errors[agent_select]};
        OFFSET_ORT_BUSY:      read_value = 32'(ort_busy[agent_select]);
        OFFSET_CAS_SUCCESS:   read_value = cas_success[agent_select];
        OFFSET_SC_SUCCESS:    read_value = sc_success[agent_select];
        OFFSET_STATUS_ERRORS: read_value = {16'd0, status_errors[agent_select]};
        default:              read_value = '0;
      endcase
    end else begin
      case (address_q)
        ADDR_DROPPED:    read_value = {16'd0, dropped_count};
        ADDR_RING_INDEX: read_value = {24'd0, ring_index_q};
        ADDR_RING_HEAD:  read_value = {24'd0, ring_head};
        default:         read_value = '0;
      endcase
    end
  end

  // RESPONSE
  aex_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (pending_q || ring_wait_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  // A ring read holds the completion pipeline for a cycle, reads the macro in the next and
  // answers when the macro's data is out, two cycles later than the other registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read_q <= 1'b0;
      ring_wait_q <= 1'b0;
      ring_high_q <= 1'b0;
      rb_ack_q <= 1'b0;
      rb_error_q <= 1'b0;
    end else begin
      ring_read_q <= ring_hold;
      ring_wait_q <= ring_read_q;
      if (pending_q) begin
        ring_high_q <= address_q == ADDR_RING_DATA_HI;
      end
      rb_ack_q <= (pending_q && !ring_hold) || ring_wait_q;
      rb_error_q <= pending_q && refused;
    end
  end

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rb_rdata_q <= '0;
    end else if (ring_wait_q) begin
      rb_rdata_q <= ring_high_q ? ring_data[63:32] : ring_data[31:0];
    end else if (pending_q && !ring_hold) begin
      rb_rdata_q <= (write_q || refused) ? 32'd0 : read_value;
    end
  end

  assign op_count = op_count_q;
  assign mix = mix_q;
  assign word_base = word_base_q;
  assign word_mask = word_mask_q;
  assign seed = seed_q;
  assign ring_read = ring_read_q;
  assign ring_index = ring_index_q;
  assign rb_ack = rb_ack_q;
  assign rb_error = rb_error_q;
  assign rb_rdata = rb_rdata_q;

endmodule
