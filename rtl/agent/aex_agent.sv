// Agent partition: four agents, their shared link port, completion stream and ring.
module aex_agent
  import aex_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [AGENT_CHAINS-1:0]         scan_in,
  output logic [AGENT_CHAINS-1:0]         scan_out,
  input  logic [1:0]                      part_id,

  // MESH LINK
  input  logic                            link_up,
  output logic                            req_valid,
  output logic [REQ_BITS-1:0]             req_data,
  input  logic                            req_credit,
  input  logic                            rsp_valid,
  input  logic [RSP_BITS-1:0]             rsp_data,
  output logic                            rsp_credit,

  // COMPLETION STREAM
  output logic                            cmp_valid,
  output logic [CMP_BITS-1:0]             cmp_data,
  input  logic [NUM_BANKS-1:0]            cmp_credit,

  // RUN CONTROL
  input  logic [2:0]                      run_phase,
  output logic                            init_done,
  output logic                            run_done,
  output logic                            drained,
  output logic                            readback_done,
  output logic [AGENTS_PER_PARTITION*ORT_DEPTH-1:0] ort_busy,

  // REGISTER BUS
  input  logic                            rb_req,
  input  logic                            rb_write,
  input  logic [RB_ADDR_BITS-1:0]         rb_addr,
  input  logic [31:0]                     rb_wdata,
  output logic                            rb_ack,
  output logic                            rb_error,
  output logic [31:0]                     rb_rdata,

  // TRACE
  input  logic [1:0]                      trace_mode,
  input  logic [1:0]                      trace_bank,
  input  logic [3:0]                      trace_agent,
  output logic                            ev_valid,
  output logic [EVENT_BITS-1:0]           ev_data
);

  localparam int AGENTS = AGENTS_PER_PARTITION;

  logic        rst_n;
  logic [1:0]  part_id_q;
  logic [7:0]  stamp_q;
  logic [2:0]  run_phase_q;
  logic [1:0]  trace_mode_q;
  logic [3:0]  trace_agent_q;
  logic        phase_clear;

  // CONFIGURATION
  logic [AGENTS-1:0][31:0] op_count;
  logic [AGENTS-1:0][23:0] mix;
  logic [AGENTS-1:0][8:0]  word_base;
  logic [AGENTS-1:0][8:0]  word_mask;
  logic [AGENTS-1:0][31:0] seed;

  // AGENT REQUESTS
  logic [AGENTS-1:0]                agent_clk;
  logic [AGENTS-1:0]                agent_active;
  logic [AGENTS-1:0]                agent_req_valid;
  logic [AGENTS-1:0]                agent_grant;
  logic [AGENTS-1:0][2:0]           agent_req_opcode;
  logic [AGENTS-1:0][TAG_BITS-1:0]  agent_req_tag;
  logic [AGENTS-1:0][8:0]           agent_req_word;
  logic [AGENTS-1:0][63:0]          agent_req_operand;
  logic [AGENTS-1:0][63:0]          agent_req_compare;

  // AGENT TABLES
  logic [AGENTS-1:0][2:0]           agent_read_opcode;
  logic [AGENTS-1:0][8:0]           agent_read_word;
  logic [AGENTS-1:0][34:0]          agent_read_operand;
  logic [AGENTS-1:0][63:0]          agent_read_compare;
  logic [AGENTS-1:0]                agent_read_readback;
  logic [AGENTS-1:0][ORT_DEPTH-1:0] agent_ort_busy;
  logic [AGENTS-1:0][63:0]          agent_reservation;

  // AGENT STATUS
  logic [AGENTS-1:0]                agent_init_finished;
  logic [AGENTS-1:0]                agent_run_finished;
  logic [AGENTS-1:0]                agent_readback_finished;
  logic [AGENTS-1:0][31:0]          issued;
  logic [AGENTS-1:0][31:0]          completed;
  logic [AGENTS-1:0][31:0]          cas_success;
  logic [AGENTS-1:0][31:0]          sc_success;
  logic [AGENTS-1:0][15:0]          cas_errors;
  logic [AGENTS-1:0][15:0]          sc_errors;
  logic [AGENTS-1:0][15:0]          status_errors;

  // RESPONSE PATH
  logic                head_valid;
  logic [RSP_BITS-1:RSP_AGENT_LSB] head_data;  // the opcode echo is not kept
  logic [7:0]          head_stamp;
  logic [AGENTS-1:0][ORT_DEPTH-1:0] head_route;
  logic                buffer_empty;
  logic [1:0]          head_agent;
  logic                matched;
  logic                dropped;
  logic [2:0]          entry_opcode;
  logic [8:0]          entry_word;
  logic [34:0]         entry_operand;
  logic                entry_cas_equal;
  logic                entry_readback;
  logic [63:0]         entry_reservation;
  logic [15:0]         dropped_count;

  logic                pop;
  logic                status_error;
  logic                cas_error;
  logic                sc_error;
  logic                outcome_valid;
  logic [1:0]          outcome_agent;
  logic [2:0]          outcome_opcode;
  logic [8:0]          outcome_word;
  logic                outcome_readback;
  logic                outcome_success;
  logic                outcome_status_error;
  logic                outcome_cas_error;
  logic                outcome_sc_error;
  logic [63:0]         outcome_old;
  logic [63:0]         outcome_new;
  logic                advance;
  logic [1:0]          advance_bank;
  logic                ring_write;
  logic [63:0]         ring_entry;
  logic                builder_empty;
  logic [NUM_BANKS-1:0] bank_available;

  logic                ring_hold;
  logic                ring_read;
  logic [7:0]          ring_index;
  logic [63:0]         ring_data;
  logic [7:0]          ring_head;

  logic                error_valid;
  logic [3:0]          error_code;

  logic                drained_now;
  logic                init_done_q;
  logic                run_done_q;
  logic                drained_q;
  logic                readback_done_q;
  logic [AGENTS*ORT_DEPTH-1:0] ort_busy_q;

  // LOCAL RESET
  // The reset input is registered once more here, so the partition's reset tree starts
  // at a flop and not at a port. It adds one cycle to the reset.
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // The phase, the trace selection and the strap are registered again on entry, so that
  // they start no long path at a port.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_phase_q <= PHASE_IDLE;
      trace_mode_q <= '0;
      trace_agent_q <= '0;
    end else begin
      run_phase_q <= run_phase;
      trace_mode_q <= trace_mode;
      trace_agent_q <= trace_agent;
    end
  end

  always_ff @(posedge core_clk) begin
    part_id_q <= part_id;
  end

  assign phase_clear = run_phase_q == PHASE_CLEAR;

  // CYCLE STAMP
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stamp_q <= '0;
    end else begin
      stamp_q <= stamp_q + 1'b1;
    end
  end

  // REGISTERS
  aex_agent_regs u_regs (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run_phase    (run_phase_q),
    .rb_req       (rb_req),
    .rb_write     (rb_write),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack),
    .rb_error     (rb_error),
    .rb_rdata     (rb_rdata),
    .op_count     (op_count),
    .mix          (mix),
    .word_base    (word_base),
    .word_mask    (word_mask),
    .seed         (seed),
    .issued       (issued),
    .completed    (completed),
    .cas_errors   (cas_errors),
    .sc_errors    (sc_errors),
    .ort_busy     (agent_ort_busy),
    .cas_success  (cas_success),
    .sc_success   (sc_success),
    .status_errors(status_errors),
    .dropped_count(dropped_count),
    .ring_hold    (ring_hold),
    .ring_read    (ring_read),
    .ring_index   (ring_index),
    .ring_data    (ring_data),
    .ring_head    (ring_head)
  );

  // AGENTS
  for (genvar a = 0; a < AGENTS; a++) begin : g_agent
    logic release_entry;
    logic outcome_here;

    assign release_entry = pop && matched && head_agent == 2'(a);
    assign outcome_here = outcome_valid && outcome_agent == 2'(a);

    // The gate opens during reset so that the agent's flops take their reset values, and
    // for a response's outcome, which can follow the release of the agent's last entry.
    aex_clock_gate u_clock_gate (
      .clk        (core_clk),
      .enable     (agent_active[a] || outcome_here || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (agent_clk[a])
    );

    aex_agent_core #(
      .AGENT_INDEX(a)
    ) u_core (
      .clk              (agent_clk[a]),
      .rst_n            (rst_n),
      .part_id          (part_id_q),
      .run_phase        (run_phase_q),
      .op_count         (op_count[a]),
      .mix              (mix[a]),
      .word_base        (word_base[a]),
      .word_mask        (word_mask[a]),
      .seed             (seed[a]),
      .req_valid        (agent_req_valid[a]),
      .req_grant        (agent_grant[a]),
      .req_opcode       (agent_req_opcode[a]),
      .req_tag          (agent_req_tag[a]),
      .req_word         (agent_req_word[a]),
      .req_operand      (agent_req_operand[a]),
      .req_compare      (agent_req_compare[a]),
      .read_select      (head_route[a]),
      .release_entry    (release_entry),
      .read_opcode      (agent_read_opcode[a]),
      .read_word        (agent_read_word[a]),
      .read_operand     (agent_read_operand[a]),
      .read_compare     (agent_read_compare[a]),
      .read_readback    (agent_read_readback[a]),
      .ort_busy         (agent_ort_busy[a]),
      .reservation_value(agent_reservation[a]),
      .outcome_valid       (outcome_here),
      .outcome_opcode      (outcome_opcode),
      .outcome_word        (outcome_word),
      .outcome_readback    (outcome_readback),
      .outcome_success     (outcome_success),
      .outcome_status_error(outcome_status_error),
      .outcome_cas_error   (outcome_cas_error),
      .outcome_sc_error    (outcome_sc_error),
      .outcome_old         (outcome_old),
      .outcome_new         (outcome_new),
      .init_finished    (agent_init_finished[a]),
      .run_finished     (agent_run_finished[a]),
      .readback_finished(agent_readback_finished[a]),
      .active           (agent_active[a]),
      .issued           (issued[a]),
      .completed        (completed[a]),
      .cas_success      (cas_success[a]),
      .sc_success       (sc_success[a]),
      .cas_errors       (cas_errors[a]),
      .sc_errors        (sc_errors[a]),
      .status_errors    (status_errors[a])
    );
  end

  // REQUEST PORT
  aex_request_arbiter u_arbiter (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .part_id      (part_id_q),
    .link_up      (link_up),
    .req_credit   (req_credit),
    .agent_valid  (agent_req_valid),
    .agent_opcode (agent_req_opcode),
    .agent_tag    (agent_req_tag),
    .agent_word   (agent_req_word),
    .agent_operand(agent_req_operand),
    .agent_compare(agent_req_compare),
    .agent_grant  (agent_grant),
    .req_valid    (req_valid),
    .req_data     (req_data)
  );

  // RESPONSE PORT AND BUFFER
  assign head_agent = head_data[RSP_AGENT_LSB +: 2];

  aex_response_buffer u_response_buffer (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .part_id   (part_id_q),
    .link_up   (link_up),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data[RSP_BITS-1:RSP_AGENT_LSB]),
    .stamp     (stamp_q),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_data),
    .head_stamp(head_stamp),
    .head_route(head_route),
    .empty     (buffer_empty),
    .rsp_credit(rsp_credit)
  );

  aex_response_demux u_demux (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .clear            (phase_clear),
    .head_valid       (head_valid),
    .head_route       (head_route),
    .head_agent       (head_agent),
    .head_old         (head_data[RSP_OLD_LSB +: 64]),
    .pop              (pop),
    .ort_busy         (agent_ort_busy),
    .agent_opcode     (agent_read_opcode),
    .agent_word       (agent_read_word),
    .agent_operand    (agent_read_operand),
    .agent_compare    (agent_read_compare),
    .agent_readback   (agent_read_readback),
    .agent_reservation(agent_reservation),
    .matched          (matched),
    .dropped          (dropped),
    .entry_opcode     (entry_opcode),
    .entry_word       (entry_word),
    .entry_operand    (entry_operand),
    .entry_cas_equal  (entry_cas_equal),
    .entry_readback   (entry_readback),
    .entry_reservation(entry_reservation),
    .dropped_count    (dropped_count)
  );

  // COMPLETIONS
  aex_completion_builder u_builder (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .part_id             (part_id_q),
    .head_valid          (head_valid),
    .head_matched        (matched),
    .head_agent          (head_agent),
    .head_tag            (head_data[RSP_TAG_LSB +: TAG_BITS]),
    .head_status         (head_data[RSP_STATUS_LSB +: 2]),
    .head_old            (head_data[RSP_OLD_LSB +: 64]),
    .head_version        (head_data[RSP_VERSION_LSB +: VERSION_BITS]),
    .head_stamp          (head_stamp),
    .entry_opcode        (entry_opcode),
    .entry_word          (entry_word),
    .entry_operand       (entry_operand),
    .entry_cas_equal     (entry_cas_equal),
    .entry_readback      (entry_readback),
    .entry_reservation   (entry_reservation),
    .bank_available      (bank_available),
    .ring_hold           (ring_hold),
    .pop                 (pop),
    .status_error        (status_error),
    .cas_error           (cas_error),
    .sc_error            (sc_error),
    .outcome_valid       (outcome_valid),
    .outcome_agent       (outcome_agent),
    .outcome_opcode      (outcome_opcode),
    .outcome_word        (outcome_word),
    .outcome_readback    (outcome_readback),
    .outcome_success     (outcome_success),
    .outcome_status_error(outcome_status_error),
    .outcome_cas_error   (outcome_cas_error),
    .outcome_sc_error    (outcome_sc_error),
    .outcome_old         (outcome_old),
    .outcome_new         (outcome_new),
    .advance             (advance),
    .advance_bank        (advance_bank),
    .ring_write          (ring_write),
    .ring_entry          (ring_entry),
    .cmp_valid           (cmp_valid),
    .cmp_data            (cmp_data),
    .empty               (builder_empty)
  );

  aex_bank_credits u_bank_credits (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .consume     (advance),
    .consume_bank(advance_bank),
    .cmp_credit  (cmp_credit),
    .available   (bank_available)
  );

  aex_completion_ring u_ring (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (phase_clear),
    .write      (ring_write),
    .write_entry(ring_entry),
    .read       (ring_read),
    .read_index (ring_index),
    .read_data  (ring_data),
    .head       (ring_head)
  );

  // TRACE
  // Error codes: 1 response naming no ORT entry, 2 CAS status disagreement, 3 SC with a
  // wrong old value, 4 status error.
  always_comb begin
    error_valid = pop;
    if (dropped) begin
      error_code = 4'd1;
    end else if (status_error) begin
      error_code = 4'd4;
    end else if (cas_error) begin
      error_code = 4'd2;
    end else if (sc_error) begin
      error_code = 4'd3;
    end else begin
      error_valid = 1'b0;
      error_code = 4'd0;
    end
  end

  aex_agent_trace u_trace (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .trace_mode    (trace_mode_q),
    .trace_agent   (trace_agent_q),
    .stamp         (stamp_q),
    .issue_valid   (req_valid),
    .issue_agent   (req_data[REQ_AGENT_LSB +: 4]),
    .issue_opcode  (req_data[REQ_OP_LSB +: 3]),
    .issue_tag     (req_data[REQ_TAG_LSB +: 3]),
    .issue_word    (req_data[REQ_ADDR_LSB + 3 +: WORD_BITS]),
    .issue_operand (req_data[REQ_OPERAND_LSB +: 37]),
    .error_valid   (error_valid),
    .error_code    (error_code),
    .error_agent   (head_data[RSP_AGENT_LSB +: 4]),
    .error_tag     (head_data[RSP_TAG_LSB +: 3]),
    .error_word    (matched ? entry_word : 9'd0),
    .error_value   (head_data[RSP_OLD_LSB +: 44]),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data)
  );

  // RUN STATUS
  assign drained_now = !(|agent_ort_busy) && buffer_empty && builder_empty;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
      run_done_q <= 1'b0;
      drained_q <= 1'b0;
      readback_done_q <= 1'b0;
      ort_busy_q <= '0;
    end else begin
      init_done_q <= run_phase_q == PHASE_INIT && (&agent_init_finished) && drained_now;
      run_done_q <= run_phase_q == PHASE_RUN && (&agent_run_finished);
      drained_q <= drained_now;
      readback_done_q <= (part_id_q == 2'd0 || part_id_q == 2'd3)
                      || (run_phase_q == PHASE_READBACK && (&agent_readback_finished) && drained_now);
      ort_busy_q <= agent_ort_busy;
    end
  end

  assign init_done = init_done_q;
  assign run_done = run_done_q;
  assign drained = drained_q;
  assign readback_done = readback_done_q;
  assign ort_busy = ort_busy_q;

  // Chains are stitched after placement, so the scan outputs start tied low.
  assign scan_out = '0;

endmodule
