// Completion builder: response outcome, value hash pipeline and the completion port register.
module aex_completion_builder
  import aex_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          part_id,

  // HEAD OF THE RESPONSE BUFFER
  input  logic                head_valid,
  input  logic                head_matched,
  input  logic [1:0]          head_agent,
  input  logic [TAG_BITS-1:0] head_tag,
  input  logic [1:0]          head_status,
  input  logic [63:0]         head_old,
  input  logic [VERSION_BITS-1:0] head_version,
  input  logic [7:0]          head_stamp,

  // ORT ENTRY AND RESERVATION OF THE NAMED AGENT
  input  logic [2:0]          entry_opcode,
  input  logic [8:0]          entry_word,
  input  logic [34:0]         entry_operand,
  input  logic                entry_cas_equal,
  input  logic                entry_readback,
  input  logic [63:0]         entry_reservation,

  // STALL CONDITIONS
  input  logic [NUM_BANKS-1:0] bank_available,
  input  logic                ring_hold,

  // RESPONSE POP AND ITS ERRORS, CYCLE 1
  output logic                pop,
  output logic                status_error,
  output logic                cas_error,
  output logic                sc_error,

  // OUTCOME TO THE AGENTS, CYCLE 2
  output logic                outcome_valid,
  output logic [1:0]          outcome_agent,
  output logic [2:0]          outcome_opcode,
  output logic [8:0]          outcome_word,
  output logic                outcome_readback,
  output logic                outcome_success,
  output logic                outcome_status_error,
  output logic                outcome_cas_error,
  output logic                outcome_sc_error,
  output logic [63:0]         outcome_old,
  output logic [63:0]         outcome_new,

  // STAGE 1 LEAVING: BANK CREDIT
  output logic                advance,
  output logic [1:0]          advance_bank,

  // STAGE 2: RING ENTRY
  output logic                ring_write,
  output logic [63:0]         ring_entry,

  output logic                cmp_valid,
  output logic [CMP_BITS-1:0] cmp_data,
  output logic                empty
);

  logic        is_fetch_add;
  logic        is_swap;
  logic        is_cas;
  logic        is_sc;
  logic        is_store;
  logic        status_ok;
  logic        status_fail;
  logic        reservation_equal;
  logic        success;
  logic        writes;
  logic [63:0] value_after;
  logic [63:0] written_value;
  logic [63:0] sum_value;
  logic [63:0] initial_value;
  logic [63:0] old_hashed;
  logic [63:0] new_hashed;
  logic [19:0] version_old;
  logic [19:0] version_new;
  logic [18:0] sequence_written;

  logic        accept;
  logic        load;

  logic        stage1_clk;
  logic        stage2_clk;
  logic        port_clk;

  // STAGE 1 REGISTER
  logic        s1_valid_q;
  logic        s1_loaded_q;
  logic        s1_status_error_q;
  logic        s1_cas_error_q;
  logic        s1_sc_error_q;
  logic [8:0]  s1_word_q;
  logic [1:0]  s1_agent_q;
  logic [2:0]  s1_opcode_q;
  logic        s1_success_q;
  logic        s1_readback_q;
  logic [18:0] s1_sequence_q;
  logic [63:0] s1_old_q;
  logic [19:0] s1_version_old_q;
  logic [63:0] s1_new_q;
  logic [19:0] s1_version_new_q;
  logic [7:0]  s1_stamp_q;
  logic [TAG_BITS-1:0] s1_tag_q;

  // STAGE 2 REGISTER
  logic        s2_valid_q;
  logic [8:0]  s2_word_q;
  logic [1:0]  s2_agent_q;
  logic [2:0]  s2_opcode_q;
  logic        s2_success_q;
  logic        s2_readback_q;
  logic [18:0] s2_sequence_q;
  logic [63:0] s2_delta_q;
  logic [7:0]  s2_stamp_q;
  logic [TAG_BITS-1:0] s2_tag_q;
  logic [63:0] s2_old_a_q;
  logic [63:0] s2_old_b_q;
  logic [63:0] s2_new_a_q;
  logic [63:0] s2_new_b_q;

  logic [63:0] old_a;
  logic [63:0] old_b;
  logic [63:0] new_a;
  logic [63:0] new_b;
  logic [63:0] old_hash;
  logic [63:0] new_hash;
  logic [63:0] signature;

  logic                s2_loaded_q;
  logic                cmp_valid_q;
  logic [CMP_BITS-1:0] cmp_data_q;

  // CLOCK GATES
  // Stage 1 opens for any response at the head, which covers its load without the stall
  // terms. Stage 2 and the port register copy the stage before them in every cycle, so
  // each opens only in the cycle after that stage has taken new values.
  aex_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (head_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  aex_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (s1_loaded_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  aex_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (s2_loaded_q || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  // OUTCOME, CYCLE 1
  assign is_fetch_add = entry_opcode == OP_FETCH_ADD;
  assign is_swap = entry_opcode == OP_SWAP;
  assign is_cas = entry_opcode == OP_CAS;
  assign is_sc = entry_opcode == OP_STORE_COND;
  assign is_store = entry_opcode == OP_STORE;
  assign status_ok = head_status == STATUS_OK;
  assign status_fail = head_status == STATUS_FAIL;
  assign reservation_equal = head_old == entry_reservation;

  // FAIL is a legal status only for CAS and SC.
  assign status_error = !(status_ok || (status_fail && (is_cas || is_sc)));
  assign success = is_cas ? (entry_cas_equal && !status_error) : status_ok;
  assign cas_error = is_cas && !status_error && (status_ok != entry_cas_equal);
  assign sc_error = is_sc && status_ok && !reservation_equal;
  assign writes = success && (is_fetch_add || is_swap || is_cas || is_sc);

  assign written_value = {1'b0, part_id, head_agent, entry_operand, 24'd0};
  assign sum_value = head_old + {56'd0, entry_operand[7:0]};
  assign initial_value = {INITIAL_OWNER, 26'd0, entry_word, 24'd0};
  assign value_after = !writes ? head_old : (is_fetch_add ? sum_value : written_value);

  // HASH INPUTS
  // An operation that writes nothing hashes the same value and version twice, so both its
  // delta and its signature are exactly zero.
  assign old_hashed = entry_readback ? initial_value : ((writes && is_sc) ? entry_reservation : head_old);
  assign new_hashed = entry_readback ? head_old : value_after;
  assign version_old = entry_readback ? '0 : head_version;
  assign version_new = (writes && !entry_readback) ? head_version + 1'b1 : head_version;

  always_comb begin
    if (is_swap || is_cas || is_sc) begin
      sequence_written = entry_operand[18:0];
    end else if (is_store) begin
      sequence_written = {10'd0, entry_word};
    end else begin
      sequence_written = '0;
    end
  end

  // STALL AT STAGE 1
  // A completion without a credit for its bank waits here, and the response buffer stops
  // popping. A ring read holds it for one cycle, so the ring has no write in the next.
  assign advance = s1_valid_q && bank_available[s1_word_q[1:0]] && !ring_hold;
  assign advance_bank = s1_word_q[1:0];
  assign accept = !s1_valid_q || advance;
  assign pop = head_valid && (!head_matched || accept);
  assign load = pop && head_matched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else if (load) begin
      s1_valid_q <= 1'b1;
    end else if (advance) begin
      s1_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_loaded_q <= 1'b0;
    end else begin
      s1_loaded_q <= load;
    end
  end

  always_ff @(posedge stage1_clk) begin
    if (!rst_n) begin
      s1_word_q <= '0;
      s1_agent_q <= '0;
      s1_opcode_q <= '0;
      s1_success_q <= 1'b0;
      s1_readback_q <= 1'b0;
      s1_sequence_q <= '0;
      s1_old_q <= '0;
      s1_version_old_q <= '0;
      s1_new_q <= '0;
      s1_version_new_q <= '0;
      s1_stamp_q <= '0;
      s1_tag_q <= '0;
      s1_status_error_q <= 1'b0;
      s1_cas_error_q <= 1'b0;
      s1_sc_error_q <= 1'b0;
    end else if (load) begin
      s1_status_error_q <= status_error;
      s1_cas_error_q <= cas_error;
      s1_sc_error_q <= sc_error;
      s1_word_q <= entry_word;
      s1_agent_q <= head_agent;
      s1_opcode_q <= entry_opcode;
      s1_success_q <= success;
      s1_readback_q <= entry_readback;
      s1_sequence_q <= sequence_written;
      s1_old_q <= old_hashed;
      s1_version_old_q <= version_old;
      s1_new_q <= new_hashed;
      s1_version_new_q <= version_new;
      s1_stamp_q <= head_stamp;
      s1_tag_q <= head_tag;
    end
  end

  // OUTCOME
  // The agents take a response's outcome from stage 1 in the cycle after it is loaded, so
  // that their counters and tables hang off no cycle 1 path.
  assign outcome_valid = s1_loaded_q;
  assign outcome_agent = s1_agent_q;
  assign outcome_opcode = s1_opcode_q;
  assign outcome_word = s1_word_q;
  assign outcome_readback = s1_readback_q;
  assign outcome_success = s1_success_q;
  assign outcome_status_error = s1_status_error_q;
  assign outcome_cas_error = s1_cas_error_q;
  assign outcome_sc_error = s1_sc_error_q;
  assign outcome_old = s1_old_q;
  assign outcome_new = s1_new_q;

  // HASH STAGE 1, CYCLE 2
  aex_hash_stage1 u_old_stage1 (
    .value  (s1_old_q),
    .version(s1_version_old_q),
    .a_out  (old_a),
    .b_out  (old_b)
  );

  aex_hash_stage1 u_new_stage1 (
    .value  (s1_new_q),
    .version(s1_version_new_q),
    .a_out  (new_a),
    .b_out  (new_b)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= advance;
    end
  end

  // Stage 2 and the port data copy the stage before them, and follow stage 1, which holds
  // still while stalled. The delta is new - old for every operation, because one that
  // writes nothing has new = old.
  always_ff @(posedge stage2_clk) begin
    s2_word_q <= s1_word_q;
    s2_agent_q <= s1_agent_q;
    s2_opcode_q <= s1_opcode_q;
    s2_success_q <= s1_success_q;
    s2_readback_q <= s1_readback_q;
    s2_sequence_q <= s1_sequence_q;
    s2_delta_q <= s1_new_q - s1_old_q;
    s2_stamp_q <= s1_stamp_q;
    s2_tag_q <= s1_tag_q;
    s2_old_a_q <= old_a;
    s2_old_b_q <= old_b;
    s2_new_a_q <= new_a;
    s2_new_b_q <= new_b;
  end

  // RING ENTRY
  assign ring_write = s2_valid_q;
  assign ring_entry = {s2_stamp_q, s2_word_q, part_id, s2_agent_q, s2_opcode_q, s2_success_q, s2_tag_q,
                       s2_delta_q[35:0]};

  // HASH STAGE 2 AND SIGNATURE, CYCLE 3
  aex_hash_stage2 u_old_stage2 (
    .a_in(s2_old_a_q),
    .b_in(s2_old_b_q),
    .hash(old_hash)
  );

  aex_hash_stage2 u_new_stage2 (
    .a_in(s2_new_a_q),
    .b_in(s2_new_b_q),
    .hash(new_hash)
  );

  assign signature = new_hash - old_hash;

  // PORT REGISTER
  // s2_loaded_q leaves reset at 1, so the port data takes a reset stage 1's values once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_loaded_q <= 1'b1;
      cmp_valid_q <= 1'b0;
    end else begin
      s2_loaded_q <= s1_loaded_q;
      cmp_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge port_clk) begin
    cmp_data_q[CMP_WORD_LSB +: WORD_BITS] <= s2_word_q;
    cmp_data_q[CMP_AGENT_LSB +: 4] <= {part_id, s2_agent_q};
    cmp_data_q[CMP_OP_LSB +: 3] <= s2_opcode_q;
    cmp_data_q[CMP_SUCCESS_BIT] <= s2_success_q;
    cmp_data_q[CMP_READBACK_BIT] <= s2_readback_q;
    cmp_data_q[CMP_SEQ_LSB +: CMP_SEQ_BITS] <= s2_sequence_q;
    cmp_data_q[CMP_DELTA_LSB +: 64] <= s2_delta_q;
    cmp_data_q[CMP_SIGN_LSB +: 64] <= signature;
    cmp_data_q[CMP_STAMP_LSB +: CMP_STAMP_BITS] <= s2_stamp_q;
  end

  assign cmp_valid = cmp_valid_q;
  assign cmp_data = cmp_data_q;
  assign empty = !s1_valid_q && !s2_valid_q && !cmp_valid_q;

endmodule
