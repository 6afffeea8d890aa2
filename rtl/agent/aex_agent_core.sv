// One agent: operation generator, outstanding requests, reservation and CAS values.
module aex_agent_core
  import aex_pkg::*;
#(
  parameter int AGENT_INDEX = 0,
  localparam int INDEX_BITS = $clog2(CAS_TABLE_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           part_id,
  input  logic [2:0]           run_phase,

  // CONFIGURATION
  input  logic [31:0]          op_count,
  input  logic [23:0]          mix,
  input  logic [8:0]           word_base,
  input  logic [8:0]           word_mask,
  input  logic [31:0]          seed,

  // REQUEST
  output logic                 req_valid,
  input  logic                 req_grant,
  output logic [2:0]           req_opcode,
  output logic [TAG_BITS-1:0]  req_tag,
  output logic [8:0]           req_word,
  output logic [63:0]          req_operand,
  output logic [63:0]          req_compare,

  // ORT READ BY RESPONSE TAG
  input  logic [TAG_BITS-1:0]  read_tag,
  output logic [2:0]           read_opcode,
  output logic [8:0]           read_word,
  output logic [34:0]          read_operand,
  output logic [63:0]          read_compare,
  output logic                 read_readback,
  output logic [ORT_DEPTH-1:0] ort_busy,
  output logic [63:0]          reservation_value,

  // RESPONSE OUTCOME
  input  logic                 rsp_event,
  input  logic                 rsp_status_ok,
  input  logic                 rsp_success,
  input  logic                 rsp_status_error,
  input  logic                 rsp_cas_error,
  input  logic                 rsp_sc_error,
  input  logic [63:0]          rsp_old,
  input  logic [63:0]          rsp_value_after,

  // STATUS
  output logic                 init_finished,
  output logic                 run_finished,
  output logic                 readback_finished,
  output logic                 active,
  output logic [31:0]          issued,
  output logic [31:0]          completed,
  output logic [31:0]          cas_success,
  output logic [31:0]          sc_success,
  output logic [15:0]          cas_errors,
  output logic [15:0]          sc_errors,
  output logic [15:0]          status_errors
);

  localparam logic [1:0] PAIR_IDLE = 2'd0;
  localparam logic [1:0] PAIR_LL_ISSUED = 2'd1;
  localparam logic [1:0] PAIR_SC_READY = 2'd2;
  localparam logic [1:0] PAIR_SC_ISSUED = 2'd3;

  localparam logic [27:0] DEFAULT_SEED = 28'h9E3_779B;

  logic [3:0]  agent_number;
  logic        phase_clear;
  logic        phase_init;
  logic        phase_run;
  logic        phase_readback;
  logic        readback_partition;

  logic [31:0] lfsr_state;
  logic [31:0] lfsr_seed;
  logic        lfsr_advance;

  logic [5:0]  init_count_q;
  logic [6:0]  readback_count_q;
  logic        init_left;
  logic        readback_left;
  logic [8:0]  init_word;
  logic [8:0]  readback_word;

  logic [1:0]  pair_q;
  logic [8:0]  reservation_word_q;
  logic [63:0] reservation_value_q;
  logic [34:0] sequence_q;

  logic [31:0] issued_q;
  logic [31:0] completed_q;
  logic [31:0] cas_success_q;
  logic [31:0] sc_success_q;
  logic [15:0] cas_errors_q;
  logic [15:0] sc_errors_q;
  logic [15:0] status_errors_q;

  logic [2:0]  slot_kind;
  logic [2:0]  draw_opcode;
  logic [8:0]  draw_word;
  logic [7:0]  draw_addend;
  logic        table_valid;
  logic [8:0]  table_word;
  logic [63:0] table_value;
  logic [8:0]  candidate_word;
  logic [63:0] candidate_compare;
  logic        candidate_blocked;
  logic        count_left;
  logic        issue_sc;
  logic        issue_candidate;

  logic        free_valid;
  logic [TAG_BITS-1:0] free_tag;
  logic        probe_match;
  logic [34:0] req_ort_operand;
  logic        req_readback;
  logic        run_op;
  logic        writes_value;

  assign agent_number = {part_id, 2'(AGENT_INDEX)};
  assign phase_clear = run_phase == PHASE_CLEAR;
  assign phase_init = run_phase == PHASE_INIT;
  assign phase_run = run_phase == PHASE_RUN;
  assign phase_readback = run_phase == PHASE_READBACK;
  assign readback_partition = part_id == 2'd1 || part_id == 2'd2;

  // GENERATOR
  assign lfsr_seed = (seed == 32'd0) ? {DEFAULT_SEED, agent_number} : seed;

  aex_agent_lfsr u_lfsr (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (phase_clear),
    .seed   (lfsr_seed),
    .advance(lfsr_advance),
    .state  (lfsr_state)
  );

  assign slot_kind = mix[3 * lfsr_state[2:0] +: 3];
  assign draw_word = word_base + (lfsr_state[11:3] & word_mask);
  assign draw_addend = (lfsr_state[19:12] == 8'd0) ? 8'd1 : lfsr_state[19:12];

  always_comb begin
    case (slot_kind)
      3'd1:    draw_opcode = OP_SWAP;
      3'd2:    draw_opcode = OP_CAS;
      3'd3:    draw_opcode = OP_LOAD_EXCL;
      3'd4:    draw_opcode = OP_LOAD;
      default: draw_opcode = OP_FETCH_ADD;
    endcase
  end

  // CAS TARGET FROM THE TABLE
  aex_agent_cas_table u_cas_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (phase_clear),
    .update      (rsp_event && run_op && !rsp_status_error),
    .update_word (read_word),
    .update_value(rsp_value_after),
    .read_index  (lfsr_state[20 +: INDEX_BITS]),
    .read_valid  (table_valid),
    .read_word   (table_word),
    .read_value  (table_value)
  );

  // An empty table slot sends the CAS to the drawn word with its initial value as compare.
  always_comb begin
    candidate_word = draw_word;
    candidate_compare = '0;
    if (draw_opcode == OP_CAS) begin
      if (table_valid) begin
        candidate_word = table_word;
        candidate_compare = table_value;
      end else begin
        candidate_compare = {INITIAL_OWNER, 26'd0, draw_word, 24'd0};
      end
    end
  end

  // RESERVATION RULES
  // An LL waits until no request of this agent is outstanding to its word, and no other
  // request goes to the reserved word until the SC's response has arrived.
  always_comb begin
    if (draw_opcode == OP_LOAD_EXCL) begin
      candidate_blocked = (pair_q != PAIR_IDLE) || probe_match;
    end else begin
      candidate_blocked = (pair_q != PAIR_IDLE) && (candidate_word == reservation_word_q);
    end
  end

  assign count_left = issued_q < op_count;
  assign issue_sc = pair_q == PAIR_SC_READY;
  assign issue_candidate = !issue_sc && count_left && !candidate_blocked;

  // REQUEST SELECTION
  assign init_left = !init_count_q[5];
  assign readback_left = !readback_count_q[6];
  assign init_word = {part_id, init_count_q[4:0], 2'(AGENT_INDEX)};
  assign readback_word = {part_id[1], readback_count_q[5:0], 2'(AGENT_INDEX)};

  always_comb begin
    req_valid = 1'b0;
    req_opcode = OP_LOAD;
    req_word = candidate_word;
    req_operand = '0;
    req_compare = '0;
    req_ort_operand = '0;
    req_readback = 1'b0;
    if (phase_init) begin
      req_valid = free_valid && init_left;
      req_opcode = OP_STORE;
      req_word = init_word;
      req_operand = {INITIAL_OWNER, 26'd0, init_word, 24'd0};
    end else if (phase_readback) begin
      req_valid = free_valid && readback_partition && readback_left;
      req_opcode = OP_LOAD;
      req_word = readback_word;
      req_readback = 1'b1;
    end else if (phase_run && issue_sc) begin
      req_valid = free_valid;
      req_opcode = OP_STORE_COND;
      req_word = reservation_word_q;
      req_operand = {1'b0, agent_number, sequence_q, 24'd0};
      req_ort_operand = sequence_q;
    end else if (phase_run) begin
      req_valid = free_valid && issue_candidate;
      req_opcode = draw_opcode;
      req_word = candidate_word;
      req_compare = candidate_compare;
      if (draw_opcode == OP_FETCH_ADD) begin
        req_operand = {56'd0, draw_addend};
        req_ort_operand = {27'd0, draw_addend};
      end else if (draw_opcode == OP_SWAP || draw_opcode == OP_CAS) begin
        req_operand = {1'b0, agent_number, sequence_q, 24'd0};
        req_ort_operand = sequence_q;
      end
    end
  end

  assign req_tag = free_tag;

  // A draw that the reservation rules block is skipped rather than waited for, so one
  // LL/SC pair in flight does not hold up the agent's other operations.
  assign lfsr_advance = phase_run && !issue_sc && count_left && (req_grant || (free_valid && candidate_blocked));
  assign writes_value = req_opcode == OP_SWAP || req_opcode == OP_CAS || req_opcode == OP_STORE_COND;

  // OUTSTANDING REQUESTS
  aex_agent_ort u_ort (
    .clk              (clk),
    .rst_n            (rst_n),
    .allocate         (req_grant),
    .allocate_opcode  (req_opcode),
    .allocate_word    (req_word),
    .allocate_operand (req_ort_operand),
    .allocate_compare (req_compare),
    .allocate_readback(req_readback),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .read_tag         (read_tag),
    .release_entry    (rsp_event),
    .read_opcode      (read_opcode),
    .read_word        (read_word),
    .read_operand     (read_operand),
    .read_compare     (read_compare),
    .read_readback    (read_readback),
    .probe_word       (candidate_word),
    .probe_match      (probe_match),
    .busy             (ort_busy)
  );

  assign run_op = read_opcode != OP_STORE && !read_readback;

  // INIT AND READBACK SEQUENCES
  always_ff @(posedge clk) begin
    if (!rst_n || phase_clear) begin
      init_count_q <= '0;
      readback_count_q <= '0;
    end else if (req_grant && phase_init) begin
      init_count_q <= init_count_q + 1'b1;
    end else if (req_grant && phase_readback) begin
      readback_count_q <= readback_count_q + 1'b1;
    end
  end

  // RESERVATION AND SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || phase_clear) begin
      pair_q <= PAIR_IDLE;
      sequence_q <= 35'd1;
    end else begin
      if (req_grant && phase_run) begin
        if (issue_sc) begin
          pair_q <= PAIR_SC_ISSUED;
        end else if (draw_opcode == OP_LOAD_EXCL) begin
          pair_q <= PAIR_LL_ISSUED;
        end
        if (writes_value) begin
          sequence_q <= sequence_q + 1'b1;
        end
      end
      if (rsp_event && read_opcode == OP_LOAD_EXCL) begin
        pair_q <= rsp_status_ok ? PAIR_SC_READY : PAIR_IDLE;
      end
      if (rsp_event && read_opcode == OP_STORE_COND) begin
        pair_q <= PAIR_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_grant && phase_run && !issue_sc && draw_opcode == OP_LOAD_EXCL) begin
      reservation_word_q <= candidate_word;
    end
    if (rsp_event && read_opcode == OP_LOAD_EXCL) begin
      reservation_value_q <= rsp_old;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || phase_clear) begin
      issued_q <= '0;
      completed_q <= '0;
      cas_success_q <= '0;
      sc_success_q <= '0;
      cas_errors_q <= '0;
      sc_errors_q <= '0;
      status_errors_q <= '0;
    end else begin
      if (req_grant && phase_run) begin
        issued_q <= issued_q + 1'b1;
      end
      if (rsp_event && run_op) begin
        completed_q <= completed_q + 1'b1;
      end
      if (rsp_event && read_opcode == OP_CAS && rsp_success) begin
        cas_success_q <= cas_success_q + 1'b1;
      end
      if (rsp_event && read_opcode == OP_STORE_COND && rsp_success) begin
        sc_success_q <= sc_success_q + 1'b1;
      end
      if (rsp_event && rsp_cas_error && cas_errors_q != 16'hFFFF) begin
        cas_errors_q <= cas_errors_q + 1'b1;
      end
      if (rsp_event && rsp_sc_error && sc_errors_q != 16'hFFFF) begin
        sc_errors_q <= sc_errors_q + 1'b1;
      end
      if (rsp_event && rsp_status_error && status_errors_q != 16'hFFFF) begin
        status_errors_q <= status_errors_q + 1'b1;
      end
    end
  end

  // STATUS
  assign init_finished = !init_left;
  assign readback_finished = !readback_partition || !readback_left;
  assign run_finished = !count_left && pair_q != PAIR_LL_ISSUED && pair_q != PAIR_SC_READY;

  assign active = phase_clear
               || (phase_init && init_left)
               || (phase_run && !run_finished)
               || (phase_readback && !readback_finished)
               || (|ort_busy);

  assign reservation_value = reservation_value_q;
  assign issued = issued_q;
  assign completed = completed_q;
  assign cas_success = cas_success_q;
  assign sc_success = sc_success_q;
  assign cas_errors = cas_errors_q;
  assign sc_errors = sc_errors_q;
  assign status_errors = status_errors_q;

endmodule
