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

  // ORT READ AND RELEASE BY RESPONSE, CYCLE 1
  input  logic [ORT_DEPTH-1:0] read_select,
  input  logic                 release_entry,
  output logic [2:0]           read_opcode,
  output logic [8:0]           read_word,
  output logic [34:0]          read_operand,
  output logic [63:0]          read_compare,
  output logic                 read_readback,
  output logic [ORT_DEPTH-1:0] ort_busy,
  output logic [63:0]          reservation_value,

  // RESPONSE OUTCOME, CYCLE 2
  input  logic                 outcome_valid,
  input  logic [2:0]           outcome_opcode,
  input  logic [8:0]           outcome_word,
  input  logic                 outcome_readback,
  input  logic                 outcome_success,
  input  logic                 outcome_status_error,
  input  logic                 outcome_cas_error,
  input  logic                 outcome_sc_error,
  input  logic [63:0]          outcome_old,
  input  logic [63:0]          outcome_new,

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

  // GENERATOR
  logic [31:0] lfsr_seed;
  logic [31:0] lfsr_state;
  logic [31:0] lfsr_leap;
  logic        lfsr_advance;
  logic [2:0]  hold_opcode;
  logic [8:0]  hold_word;
  logic [7:0]  hold_addend;
  logic [INDEX_BITS-1:0] hold_table_index;
  logic [2:0]  leap_opcode;
  logic [8:0]  leap_word;
  logic [7:0]  leap_addend;
  logic [INDEX_BITS-1:0] leap_table_index;
  logic [2:0]  draw_opcode_q;
  logic [8:0]  draw_word_q;
  logic [7:0]  draw_addend_q;
  logic [INDEX_BITS-1:0] table_index_q;

  // CANDIDATE
  logic        table_valid;
  logic [8:0]  table_word;
  logic [63:0] table_compare;
  logic [63:0] slot_compare;
  logic [8:0]  candidate_word;
  logic        candidate_blocked;
  logic        count_left;

  // REQUEST SLOT
  logic        fill;
  logic [2:0]  fill_opcode;
  logic [8:0]  fill_word;
  logic [34:0] fill_operand;
  logic        fill_readback;
  logic        fill_writes;
  logic        draw_taken;
  logic        slot_valid_q;
  logic [2:0]  slot_phase_q;
  logic [2:0]  slot_opcode_q;
  logic [8:0]  slot_word_q;
  logic [34:0] slot_operand_q;   // sequence, or addend in [7:0]
  logic        slot_readback_q;
  logic        slot_cas_initial_q;
  logic [INDEX_BITS-1:0] slot_cas_index_q;

  // SEQUENCES AND RESERVATION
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

  // ORT
  logic        free_valid;
  logic [TAG_BITS-1:0] free_tag;
  logic        probe_match;
  logic                  read_cas_initial;
  logic [INDEX_BITS-1:0] read_cas_index;
  logic        outcome_run_op;

  // COUNTERS
  logic [31:0] issued_q;
  logic [31:0] completed_q;
  logic [31:0] cas_success_q;
  logic [31:0] sc_success_q;
  logic [15:0] cas_errors_q;
  logic [15:0] sc_errors_q;
  logic [15:0] status_errors_q;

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
    .state  (lfsr_state),
    .leap   (lfsr_leap)
  );

  // The draw is registered beside the LFSR, decoded from both of the LFSR's next states
  // and chosen last, so that the issue decision is not followed by the decode.
  aex_agent_draw u_hold_draw (
    .state      (phase_clear ? lfsr_seed : lfsr_state),
    .mix        (mix),
    .word_base  (word_base),
    .word_mask  (word_mask),
    .opcode     (hold_opcode),
    .word       (hold_word),
    .addend     (hold_addend),
    .table_index(hold_table_index)
  );

  aex_agent_draw u_leap_draw (
    .state      (lfsr_leap),
    .mix        (mix),
    .word_base  (word_base),
    .word_mask  (word_mask),
    .opcode     (leap_opcode),
    .word       (leap_word),
    .addend     (leap_addend),
    .table_index(leap_table_index)
  );

  always_ff @(posedge clk) begin
    if (lfsr_advance) begin
      draw_opcode_q <= leap_opcode;
      draw_word_q <= leap_word;
      draw_addend_q <= leap_addend;
      table_index_q <= leap_table_index;
    end else begin
      draw_opcode_q <= hold_opcode;
      draw_word_q <= hold_word;
      draw_addend_q <= hold_addend;
      table_index_q <= hold_table_index;
    end
  end

  // CAS TARGET FROM THE TABLE
  aex_agent_cas_table u_cas_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (phase_clear),
    .update       (outcome_valid && outcome_run_op && !outcome_status_error),
    .update_word  (outcome_word),
    .update_value (outcome_new),
    .lock         (fill && phase_run && fill_opcode == OP_CAS && table_valid),
    .lock_index   (table_index_q),
    .unlock       (release_entry && read_opcode == OP_CAS && !read_cas_initial),
    .unlock_index (read_cas_index),
    .draw_index   (table_index_q),
    .draw_valid   (table_valid),
    .draw_word    (table_word),
    .compare_index(read_cas_index),
    .compare_value(table_compare),
    .request_index(slot_cas_index_q),
    .request_value(slot_compare)
  );

  assign read_compare = read_cas_initial ? {INITIAL_OWNER, 26'd0, read_word, 24'd0} : table_compare;

  // An empty table entry sends the CAS to the drawn word with its initial value as compare.
  assign candidate_word = (draw_opcode_q == OP_CAS && table_valid) ? table_word : draw_word_q;

  // RESERVATION RULES
  // An LL waits until no request of this agent is outstanding to its word, and no other
  // request goes to the reserved word until the SC's response has arrived.
  always_comb begin
    if (draw_opcode_q == OP_LOAD_EXCL) begin
      candidate_blocked = (pair_q != PAIR_IDLE) || probe_match;
    end else begin
      candidate_blocked = (pair_q != PAIR_IDLE) && (candidate_word == reservation_word_q);
    end
  end

  assign count_left = issued_q < op_count;

  // REQUEST SLOT
  // The next request is built in a slot register while the slot is empty, and the arbiter
  // picks among full slots, so the issue decision ends at a flop. The slot is filled only
  // after the last grant took effect, so every check sees the ORT, the reservation and the
  // counts as they are. A slot keeps the phase it was filled in and is issued only in it.
  assign init_left = !init_count_q[5];
  assign readback_left = !readback_count_q[6];
  assign init_word = {part_id, init_count_q[4:0], 2'(AGENT_INDEX)};
  assign readback_word = {part_id[1], readback_count_q[5:0], 2'(AGENT_INDEX)};

  always_comb begin
    fill = 1'b0;
    fill_opcode = draw_opcode_q;
    fill_word = candidate_word;
    fill_operand = '0;
    fill_readback = 1'b0;
    draw_taken = 1'b0;
    if (!slot_valid_q) begin
      if (phase_init) begin
        fill = init_left;
        fill_opcode = OP_STORE;
        fill_word = init_word;
      end else if (phase_readback) begin
        fill = readback_partition && readback_left;
        fill_opcode = OP_LOAD;
        fill_word = readback_word;
        fill_readback = 1'b1;
      end else if (phase_run && pair_q == PAIR_SC_READY) begin
        fill = 1'b1;
        fill_opcode = OP_STORE_COND;
        fill_word = reservation_word_q;
        fill_operand = sequence_q;
      end else if (phase_run) begin
        fill = count_left && !candidate_blocked;
        draw_taken = 1'b1;
        if (draw_opcode_q == OP_FETCH_ADD) begin
          fill_operand = {27'd0, draw_addend_q};
        end else begin
          fill_operand = sequence_q;
        end
      end
    end
  end

  // A draw that the reservation rules block is skipped rather than waited for, so one
  // LL/SC pair in flight does not hold up the agent's other operations. Once the count is
  // reached the LFSR runs on unseen, which keeps the count off the draw's path.
  assign lfsr_advance = draw_taken;
  assign fill_writes = fill_opcode == OP_SWAP || fill_opcode == OP_CAS || fill_opcode == OP_STORE_COND;

  always_ff @(posedge clk) begin
    if (!rst_n || phase_clear) begin
      slot_valid_q <= 1'b0;
    end else if (fill) begin
      slot_valid_q <= 1'b1;
    end else if (req_grant) begin
      slot_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      slot_phase_q <= run_phase;
      slot_opcode_q <= fill_opcode;
      slot_word_q <= fill_word;
      slot_operand_q <= fill_operand;
      slot_readback_q <= fill_readback;
      slot_cas_initial_q <= !table_valid;
      slot_cas_index_q <= table_index_q;
    end
  end

  // REQUEST
  always_comb begin
    case (slot_opcode_q)
      OP_STORE:      req_operand = {INITIAL_OWNER, 26'd0, slot_word_q, 24'd0};
      OP_FETCH_ADD:  req_operand = {56'd0, slot_operand_q[7:0]};
      OP_SWAP,
      OP_CAS,
      OP_STORE_COND: req_operand = {1'b0, agent_number, slot_operand_q, 24'd0};
      default:       req_operand = '0;
    endcase
  end

  assign req_valid = slot_valid_q && free_valid && slot_phase_q == run_phase;
  assign req_opcode = slot_opcode_q;
  assign req_tag = free_tag;
  assign req_word = slot_word_q;
  assign req_compare = (slot_opcode_q != OP_CAS) ? '0 : (slot_cas_initial_q ? {INITIAL_OWNER, 26'd0, slot_word_q, 24'd0} : slot_compare);

  // OUTSTANDING REQUESTS
  aex_agent_ort u_ort (
    .clk                 (clk),
    .rst_n               (rst_n),
    .allocate            (req_grant),
    .allocate_opcode     (slot_opcode_q),
    .allocate_word       (slot_word_q),
    .allocate_operand    (slot_operand_q),
    .allocate_cas_initial(slot_cas_initial_q),
    .allocate_cas_index  (slot_cas_index_q),
    .allocate_readback   (slot_readback_q),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .read_select         (read_select),
    .release_entry       (release_entry),
    .read_opcode         (read_opcode),
    .read_word           (read_word),
    .read_operand        (read_operand),
    .read_cas_initial    (read_cas_initial),
    .read_cas_index      (read_cas_index),
    .read_readback       (read_readback),
    .probe_word          (candidate_word),
    .probe_match         (probe_match),
    .busy                (ort_busy)
  );

  // INIT AND READBACK SEQUENCES
  always_ff @(posedge clk) begin
    if (!rst_n || phase_clear) begin
      init_count_q <= '0;
      readback_count_q <= '0;
    end else if (fill && phase_init) begin
      init_count_q <= init_count_q + 1'b1;
    end else if (fill && phase_readback) begin
      readback_count_q <= readback_count_q + 1'b1;
    end
  end

  // RESERVATION AND SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || phase_clear) begin
      pair_q <= PAIR_IDLE;
      sequence_q <= 35'd1;
    end else begin
      if (fill && phase_run) begin
        if (fill_opcode == OP_STORE_COND) begin
          pair_q <= PAIR_SC_ISSUED;
        end else if (fill_opcode == OP_LOAD_EXCL) begin
          pair_q <= PAIR_LL_ISSUED;
        end
        if (fill_writes) begin
          sequence_q <= sequence_q + 1'b1;
        end
      end
      if (outcome_valid && outcome_opcode == OP_LOAD_EXCL) begin
        pair_q <= outcome_success ? PAIR_SC_READY : PAIR_IDLE;
      end
      if (outcome_valid && outcome_opcode == OP_STORE_COND) begin
        pair_q <= PAIR_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill && phase_run && fill_opcode == OP_LOAD_EXCL) begin
      reservation_word_q <= fill_word;
    end
    if (outcome_valid && outcome_opcode == OP_LOAD_EXCL) begin
      reservation_value_q <= outcome_old;
    end
  end

  // COUNTERS
  assign outcome_run_op = outcome_opcode != OP_STORE && !outcome_readback;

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
      if (req_grant && slot_phase_q == PHASE_RUN) begin
        issued_q <= issued_q + 1'b1;
      end
      if (outcome_valid && outcome_run_op) begin
        completed_q <= completed_q + 1'b1;
      end
      if (outcome_valid && outcome_opcode == OP_CAS && outcome_success) begin
        cas_success_q <= cas_success_q + 1'b1;
      end
      if (outcome_valid && outcome_opcode == OP_STORE_COND && outcome_success) begin
        sc_success_q <= sc_success_q + 1'b1;
      end
      if (outcome_valid && outcome_cas_error && cas_errors_q != 16'hFFFF) begin
        cas_errors_q <= cas_errors_q + 1'b1;
      end
      if (outcome_valid && outcome_sc_error && sc_errors_q != 16'hFFFF) begin
        sc_errors_q <= sc_errors_q + 1'b1;
      end
      if (outcome_valid && outcome_status_error && status_errors_q != 16'hFFFF) begin
        status_errors_q <= status_errors_q + 1'b1;
      end
    end
  end

  // STATUS
  assign init_finished = !init_left && !slot_valid_q;
  assign readback_finished = !readback_partition || (!readback_left && !slot_valid_q);
  assign run_finished = !count_left && !slot_valid_q && pair_q != PAIR_LL_ISSUED && pair_q != PAIR_SC_READY;

  assign active = phase_clear
               || (phase_init && (init_left || slot_valid_q))
               || (phase_run && !run_finished)
               || (phase_readback && (!readback_finished || slot_valid_q))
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
