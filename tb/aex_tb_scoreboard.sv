module aex_tb_scoreboard (
  input logic             core_clk,
  input logic [3:0]       req_valid,
  input logic [3:0][191:0] req_data,
  input logic [3:0]       rsp_valid,
  input logic [3:0][95:0] rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import aex_pkg::*;
  import aex_tb_pkg::*;

  localparam int KIND_INIT = 0;
  localparam int KIND_RUN = 1;
  localparam int KIND_READBACK = 2;

  localparam int LL_NONE = 0;
  localparam int LL_ISSUED = 1;
  localparam int LL_HELD = 2;
  localparam int SC_ISSUED = 3;

  logic enabled = 1'b0;
  logic tracking = 1'b0;
  logic ignoring = 1'b0;
  logic [47:0] base_address = 48'h0;
  int unsigned run_start_edge = 0;

  // ORT MIRROR
  logic ort_busy[NUM_AGENTS][8];
  logic [2:0] ort_opcode[NUM_AGENTS][8];
  int ort_word[NUM_AGENTS][8];
  logic [63:0] ort_operand[NUM_AGENTS][8];
  logic [63:0] ort_compare[NUM_AGENTS][8];
  int ort_kind[NUM_AGENTS][8];

  // OPERATION GENERATORS
  // Galois LFSR shifting towards bit 0, x^32 + x^22 + x^2 + x + 1
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  // A word whose LL/SC pair ended at the port this recently may still hold back a draw:
  // under contention the agent takes its responses from the buffer long after.
  localparam int PAIR_WINDOW = 256;

  // The agent drops a draw that its LL/SC rules or its CAS table hold back, one per
  // cycle while they do, so a request can stand many draws further on.
  localparam int MAX_SKIPPED_DRAWS = 256;

  logic [31:0] lfsr[NUM_AGENTS];
  logic [23:0] generator_mix[NUM_AGENTS];
  int generator_base[NUM_AGENTS];
  int generator_mask[NUM_AGENTS];
  logic left_values[NUM_AGENTS][logic [72:0]];
  int draws[NUM_AGENTS];
  int unsigned pair_seen[NUM_AGENTS][int];

  // CAS TABLE MODEL
  // Held exactly only where every agent has one request in flight at a time. A draw then
  // follows the grant of the agent's previous request, and sees every response that
  // reached the port more than TABLE_SETTLE cycles before that request did.
  localparam int CAS_TABLE_ENTRIES = 4;
  localparam int TABLE_SETTLE = 8;

  typedef struct {
    int unsigned edge_count;
    int word;
    logic [63:0] value;
    int request;
  } table_update_t;

  typedef struct {
    int request;
    int index;
  } table_lock_t;

  logic exact_table = 1'b0;
  logic table_valid[NUM_AGENTS][CAS_TABLE_ENTRIES];
  int table_word[NUM_AGENTS][CAS_TABLE_ENTRIES];
  logic [63:0] table_value[NUM_AGENTS][CAS_TABLE_ENTRIES];
  int table_pointer[NUM_AGENTS];
  table_update_t table_updates[NUM_AGENTS][$];
  table_lock_t table_locks[NUM_AGENTS][$];
  int unsigned previous_request_edge[NUM_AGENTS];
  int table_requests[NUM_AGENTS];
  int table_request_of[NUM_AGENTS][8];
  logic [31:0] draw_state[NUM_AGENTS];
  int table_checked;

  // LL DRAWS AGAINST THE ORT
  // Skipped LL draws whose word an ORT entry of the agent held, by tag. A request still
  // in flight at the next issue was in its entry at the skipped draw, except an SC, which
  // may have been granted after it.
  int ll_held_by_tag[8];
  int ll_beside_other[NUM_AGENTS];  // LLs issued while another word of the agent was in flight

  // CAS COMPARE VALUE WATCHED BY A STEP
  logic [63:0] watched_compare = 64'h0;
  int watched_compare_seen;

  // GRANT ORDER
  logic check_rotation = 1'b0;
  int rotation_checked;
  int rotation_last[NUM_PARTITIONS];
  int unsigned rotation_edge[NUM_PARTITIONS];

  // AGENT STATE
  int op_count[NUM_AGENTS];
  logic [34:0] next_sequence[NUM_AGENTS];
  int ll_state[NUM_AGENTS];
  int ll_word[NUM_AGENTS];
  logic [63:0] ll_value[NUM_AGENTS];

  // COUNTS
  int run_requests[NUM_AGENTS];
  int run_completions[NUM_AGENTS];
  int all_requests[NUM_AGENTS];
  int all_completions[NUM_AGENTS];
  int cas_success[NUM_AGENTS];
  int sc_success[NUM_AGENTS];
  int cas_errors[NUM_AGENTS];
  int sc_errors[NUM_AGENTS];
  int status_errors[NUM_AGENTS];
  int failed[NUM_AGENTS];
  int dropped[NUM_PARTITIONS];
  int opcode_completions[8];
  int init_issued;
  int init_answered;
  int readback_issued;
  int readback_answered;
  int run_outstanding;
  int run_total;
  int swap_exchanges_seen;
  logic init_seen[NUM_WORDS];
  logic readback_seen[NUM_WORDS];
  int unsigned last_run_response_edge;
  int unsigned first_run_request_edge;
  int unsigned last_run_request_edge;
  int unsigned first_readback_request_edge;
  int unsigned last_readback_response_edge;

  // PER WORD
  logic [63:0] word_sum[NUM_WORDS];
  logic [63:0] word_signature[NUM_WORDS];
  logic readback_valid[NUM_WORDS];
  int readback_agent[NUM_WORDS];
  logic [63:0] final_value[NUM_WORDS];
  logic [19:0] final_version[NUM_WORDS];

  // REPLAY OF THE FABRIC'S ORDER
  logic [63:0] shadow_value[NUM_WORDS];
  logic [19:0] shadow_version[NUM_WORDS];
  logic shadow_initialized[NUM_WORDS];
  logic value_seen[logic [63:0]];
  int replayed = 0;

  // PREDICTIONS
  logic word_fail[NUM_WORDS];
  logic word_sum_bad[NUM_WORDS];
  logic word_signature_bad[NUM_WORDS];
  int predicted_mismatches;
  int predicted_agent_errors;
  int predicted_retired;

  initial begin
    for (int a = 0; a < NUM_AGENTS; a++) begin
      op_count[a] = 1024;
    end
    clear_run();
    for (int w = 0; w < NUM_WORDS; w++) begin
      shadow_value[w] = 64'h0;
      shadow_version[w] = 20'h0;
    end
  end

  function automatic void clear_run();
    for (int a = 0; a < NUM_AGENTS; a++) begin
      for (int t = 0; t < 8; t++) begin
        ort_busy[a][t] = 1'b0;
        ort_opcode[a][t] = 3'd0;
        ort_word[a][t] = 0;
        ort_operand[a][t] = 64'h0;
        ort_compare[a][t] = 64'h0;
        ort_kind[a][t] = KIND_RUN;
      end
      next_sequence[a] = 35'd1;
      ll_state[a] = LL_NONE;
      ll_word[a] = 0;
      ll_value[a] = 64'h0;
      run_requests[a] = 0;
      run_completions[a] = 0;
      all_requests[a] = 0;
      all_completions[a] = 0;
      cas_success[a] = 0;
      sc_success[a] = 0;
      cas_errors[a] = 0;
      sc_errors[a] = 0;
      status_errors[a] = 0;
      failed[a] = 0;
      issue_log[a].delete();
    end
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      dropped[p] = 0;
      completion_log[p].delete();
    end
    for (int op = 0; op < 8; op++) begin
      opcode_completions[op] = 0;
      ll_held_by_tag[op] = 0;
    end
    for (int a = 0; a < NUM_AGENTS; a++) begin
      ll_beside_other[a] = 0;
    end
    for (int w = 0; w < NUM_WORDS; w++) begin
      init_seen[w] = 1'b0;
      readback_seen[w] = 1'b0;
      word_sum[w] = 64'h0;
      word_signature[w] = 64'h0;
      readback_valid[w] = 1'b0;
      readback_agent[w] = 0;
      final_value[w] = 64'h0;
      final_version[w] = 20'h0;
      word_fail[w] = 1'b0;
      word_sum_bad[w] = 1'b0;
      word_signature_bad[w] = 1'b0;
      shadow_initialized[w] = 1'b0;
    end
    value_seen.delete();
    agent_error_log.delete();
    init_issued = 0;
    init_answered = 0;
    readback_issued = 0;
    readback_answered = 0;
    run_outstanding = 0;
    run_total = 0;
    swap_exchanges_seen = 0;
    predicted_mismatches = 0;
    predicted_agent_errors = 0;
    predicted_retired = 0;
    last_run_response_edge = 0;
    first_run_request_edge = 0;
    last_run_request_edge = 0;
    first_readback_request_edge = 0;
    last_readback_response_edge = 0;
  endfunction

  // CONTROL FROM THE TEST
  function automatic void set_shadow(input int word, input logic [63:0] value, input logic [19:0] version);
    shadow_value[word] = value;
    shadow_version[word] = version;
  endfunction

  function automatic void begin_run(input logic [47:0] base);
    clear_run();
    base_address = base;
    run_start_edge = edge_now;
    tracking = 1'b1;
    ignoring = 1'b0;
  endfunction

  function automatic void set_op_count(input int agent, input int count);
    op_count[agent] = count;
  endfunction

  // CLEAR loads each LFSR and empties each CAS table
  function automatic void set_generator(input int agent, input logic [31:0] seed, input logic [23:0] mix,
                                        input int base, input int mask);
    lfsr[agent] = (seed != 32'h0) ? seed : {28'h9E3779B, 4'(agent)};
    generator_mix[agent] = mix;
    generator_base[agent] = base;
    generator_mask[agent] = mask;
    left_values[agent].delete();
    draws[agent] = 0;
    pair_seen[agent].delete();
    for (int i = 0; i < CAS_TABLE_ENTRIES; i++) begin
      table_valid[agent][i] = 1'b0;
    end
    table_pointer[agent] = 0;
    table_updates[agent].delete();
    table_locks[agent].delete();
    previous_request_edge[agent] = 0;
    table_requests[agent] = 0;
    table_checked = 0;
  endfunction

  function automatic logic [31:0] lfsr_advance(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    repeat (32) begin
      next = next[0] ? ({1'b0, next[31:1]} ^ LFSR_TAPS) : {1'b0, next[31:1]};
    end
    return next;
  endfunction

  function automatic logic [2:0] drawn_opcode(input int g, input logic [31:0] state);
    case (generator_mix[g][3 * int'(state[2:0]) +: 3])
      SLOT_SWAP: return OP_SWAP;
      SLOT_CAS: return OP_CAS;
      SLOT_LL_SC: return OP_LOAD_EXCL;
      SLOT_LOAD: return OP_LOAD;
      default: return OP_FETCH_ADD;
    endcase
  endfunction

  function automatic int drawn_word_of(input int g, input logic [31:0] state);
    return (generator_base[g] + (int'(state[11:3]) & generator_mask[g])) % NUM_WORDS;
  endfunction

  // Any LL or CAS may be dropped, and anything for a word whose pair was open lately
  function automatic logic may_skip(input int g, input logic [31:0] state);
    logic [2:0] opcode;
    int w;
    opcode = drawn_opcode(g, state);
    w = drawn_word_of(g, state);
    if (opcode == OP_LOAD_EXCL || opcode == OP_CAS) begin
      return 1'b1;
    end
    if (ll_state[g] != LL_NONE && ll_word[g] == w) begin
      return 1'b1;
    end
    return pair_seen[g].exists(w) && pair_seen[g][w] + PAIR_WINDOW >= edge_now;
  endfunction

  // A CAS compares its drawn word's initial value, from an empty entry, or a value that
  // one of the agent's own responses in this run left in its word.
  function automatic logic cas_fits(input int g, input int drawn_word, input int w, input logic [63:0] compare);
    if (w == drawn_word && compare == initial_value(drawn_word)) begin
      return 1'b1;
    end
    return left_values[g].exists({9'(w), compare});
  endfunction

  function automatic logic draw_fits(input int g, input logic [31:0] state, input logic [2:0] opcode, input int w,
                                     input logic [63:0] operand);
    logic [7:0] addend;
    addend = (state[19:12] == 8'd0) ? 8'd1 : state[19:12];
    if (opcode != drawn_opcode(g, state)) begin
      return 1'b0;
    end
    if (opcode == OP_CAS) begin
      return 1'b1;
    end
    return w == drawn_word_of(g, state) && (opcode != OP_FETCH_ADD || operand == 64'(addend));
  endfunction

  // Each request but an SC is one of the agent's draws
  function automatic void check_draw(input int g, input logic [2:0] opcode, input int w, input logic [63:0] operand,
                                     input logic [63:0] compare);
    logic [31:0] state;
    logic fits;
    int skipped;
    state = lfsr[g];
    skipped = 0;
    fits = draw_fits(g, state, opcode, w, operand) &&
           (opcode != OP_CAS || cas_fits(g, drawn_word_of(g, state), w, compare));
    while (!fits && skipped < MAX_SKIPPED_DRAWS && may_skip(g, state)) begin
      note_skipped_ll(g, state);
      state = lfsr_advance(state);
      skipped++;
      fits = draw_fits(g, state, opcode, w, operand) &&
             (opcode != OP_CAS || cas_fits(g, drawn_word_of(g, state), w, compare));
    end
    draws[g] += skipped + 1;
    if (!fits) begin
      tb_error($sformatf("agent %0d issued a %s to word %0d (operand %h, compare %h), draw %0d is a %s to word %0d adding %0d",
                         g, opcode_name(opcode), w, operand, compare, draws[g], opcode_name(drawn_opcode(g, state)),
                         drawn_word_of(g, state), (state[19:12] == 8'd0) ? 8'd1 : state[19:12]));
      return;
    end
    draw_state[g] = state;
    lfsr[g] = lfsr_advance(state);
  endfunction

  function automatic void note_skipped_ll(input int g, input logic [31:0] state);
    int w;
    if (drawn_opcode(g, state) != OP_LOAD_EXCL) begin
      return;
    end
    w = drawn_word_of(g, state);
    for (int t = 0; t < 8; t++) begin
      if (ort_busy[g][t] && ort_word[g][t] == w && ort_kind[g][t] == KIND_RUN && ort_opcode[g][t] != OP_STORE_COND) begin
        ll_held_by_tag[t]++;
      end
    end
  endfunction

  function automatic void note_table(input int g, input int w, input logic [63:0] value);
    left_values[g][{9'(w), value}] = 1'b1;
  endfunction

  // A response refreshes its word's entry or replaces the one at the pointer, unless
  // another CAS holds that entry, and releases its own CAS's hold
  function automatic void table_catch_up(input int g, input int unsigned horizon);
    while (table_updates[g].size() > 0 && table_updates[g][0].edge_count + TABLE_SETTLE <= horizon) begin
      table_update_t update;
      int index;
      logic hit;
      logic locked;
      update = table_updates[g].pop_front();
      hit = 1'b0;
      index = table_pointer[g];
      for (int i = 0; i < CAS_TABLE_ENTRIES; i++) begin
        if (table_valid[g][i] && table_word[g][i] == update.word) begin
          hit = 1'b1;
          index = i;
        end
      end
      locked = 1'b0;
      foreach (table_locks[g][i]) begin
        if (table_locks[g][i].request != update.request && table_locks[g][i].index == index) begin
          locked = 1'b1;
        end
      end
      if (!locked) begin
        table_valid[g][index] = 1'b1;
        table_word[g][index] = update.word;
        table_value[g][index] = update.value;
      end
      if (!hit) begin
        table_pointer[g] = (table_pointer[g] + 1) % CAS_TABLE_ENTRIES;
      end
      for (int i = table_locks[g].size() - 1; i >= 0; i--) begin
        if (table_locks[g][i].request == update.request) begin
          table_locks[g].delete(i);
        end
      end
    end
  endfunction

  function automatic void check_table_draw(input int g, input int t, input logic [2:0] opcode, input int w,
                                           input logic [63:0] compare);
    table_lock_t lock;
    int index;
    int expected_word;
    logic [63:0] expected_compare;
    table_catch_up(g, previous_request_edge[g]);
    previous_request_edge[g] = edge_now;
    table_requests[g]++;
    table_request_of[g][t] = table_requests[g];
    if (opcode != OP_CAS) begin
      return;
    end
    index = int'(draw_state[g][21:20]);
    if (table_valid[g][index]) begin
      expected_word = table_word[g][index];
      expected_compare = table_value[g][index];
    end else begin
      expected_word = drawn_word_of(g, draw_state[g]);
      expected_compare = initial_value(expected_word);
    end
    if (w != expected_word || compare != expected_compare) begin
      tb_error($sformatf("agent %0d CAS from table entry %0d goes to word %0d comparing %h, expected word %0d comparing %h%s",
                         g, index, w, compare, expected_word, expected_compare,
                         table_valid[g][index] ? "" : " (entry empty)"));
    end
    table_checked++;

    // A CAS from an empty entry compares its word's initial value, which it never reads
    // from the table again, so it holds no lock.
    if (table_valid[g][index]) begin
      lock.request = table_requests[g];
      lock.index = index;
      table_locks[g].push_back(lock);
    end
  endfunction

  function automatic void stop_tracking();
    tracking = 1'b0;
  endfunction

  // Requests still leave for a few cycles after the reset pin falls
  function automatic void abandon_run();
    tracking = 1'b0;
    ignoring = 1'b1;
    for (int w = 0; w < NUM_WORDS; w++) begin
      shadow_initialized[w] = 1'b0;
    end
  endfunction

  function automatic void resume();
    ignoring = 1'b0;
  endfunction

  // REPLAY
  function automatic void replay(input performed_t record);
    logic [63:0] new_value;
    logic [19:0] new_version;
    int w;
    w = record.word;
    if (record.old_value !== shadow_value[w] || record.old_version !== shadow_version[w]) begin
      tb_error($sformatf("fabric order broken on word %0d: %h/%0d performed, replay holds %h/%0d", w,
                         record.old_value, record.old_version, shadow_value[w], shadow_version[w]));
    end
    if (record.written && record.stale && shadow_initialized[w]) begin
      tb_error($sformatf("agent %0d %s issued before a reset changed word %0d after its initial store",
                         record.agent, opcode_name(record.opcode), w));
    end
    if (record.written) begin
      case (record.opcode)
        OP_STORE: begin
          new_value = record.operand;
          new_version = 20'h0;
        end
        OP_FETCH_ADD: begin
          new_value = record.old_value + record.operand;
          new_version = record.old_version + 20'h1;
        end
        default: begin
          new_value = record.operand;
          new_version = record.old_version + 20'h1;
        end
      endcase
      if (record.opcode == OP_STORE && tracking) begin
        shadow_initialized[w] = 1'b1;
        value_seen[new_value] = 1'b1;
      end else if (shadow_initialized[w] && tracking) begin
        if (value_seen.exists(new_value)) begin
          tb_error($sformatf("value %h written to word %0d by agent %0d repeats", new_value, w, record.agent));
        end
        value_seen[new_value] = 1'b1;
      end
      shadow_value[w] = new_value;
      shadow_version[w] = new_version;
    end
  endfunction

  // AGENT ERRORS
  function automatic void note_agent_error(input int link, input int agent, input int tag, input int word,
                                           input int code, input logic [63:0] old_value);
    agent_error_t entry;
    entry.edge_count = edge_now;
    entry.link = link;
    entry.agent = agent;
    entry.tag = tag;
    entry.word = word;
    entry.code = code;
    entry.old_value = old_value;
    agent_error_log.push_back(entry);
  endfunction

  // RESPONSES
  function automatic void take_response(input int n, input logic [95:0] data);
    completion_t entry;
    logic [2:0] opcode;
    logic [1:0] status;
    logic [63:0] old_value;
    logic [19:0] version;
    logic [63:0] new_value;
    logic own_success;
    int g;
    int t;
    int w;

    opcode = data[RSP_OP_LSB +: 3];
    g = int'(data[RSP_AGENT_LSB +: 4]);
    t = int'(data[RSP_TAG_LSB +: TAG_BITS]);
    status = data[RSP_STATUS_LSB +: 2];
    old_value = data[RSP_OLD_LSB +: 64];
    version = data[RSP_VERSION_LSB +: VERSION_BITS];

    if (g / AGENTS_PER_PARTITION != n || !ort_busy[g][t]) begin
      dropped[n]++;
      note_agent_error(n, g, t, 0, ERROR_DROPPED, old_value);
      return;
    end
    ort_busy[g][t] = 1'b0;
    w = ort_word[g][t];
    if (opcode != ort_opcode[g][t]) begin
      tb_error($sformatf("link %0d response echoes opcode %0d for a %s", n, opcode,
                         opcode_name(ort_opcode[g][t])));
    end

    entry.edge_count = edge_now;
    entry.link = n;
    entry.agent = g;
    entry.tag = t;
    entry.opcode = ort_opcode[g][t];
    entry.word = w;
    entry.success = 1'b1;
    entry.readback = 1'b0;
    entry.init = 1'b0;
    entry.delta = 64'h0;
    entry.signature = 64'h0;
    entry.value_sequence = 19'h0;
    all_completions[g]++;
    opcode_completions[entry.opcode]++;

    // ERROR, or FAIL for an operation that can't fail, contributes nothing
    if (status == STATUS_ERROR || status == 2'd3 ||
        (status == STATUS_FAIL && entry.opcode != OP_CAS && entry.opcode != OP_STORE_COND)) begin
      status_errors[g]++;
      note_agent_error(n, g, t, w, ERROR_STATUS, old_value);
      entry.success = 1'b0;
      if (ort_kind[g][t] == KIND_RUN) begin
        run_completions[g]++;
        run_outstanding--;
        if (entry.opcode == OP_LOAD_EXCL || entry.opcode == OP_STORE_COND) begin
          ll_state[g] = LL_NONE;
          pair_seen[g][w] = edge_now;
        end
      end else if (ort_kind[g][t] == KIND_INIT) begin
        init_answered++;
      end else begin
        readback_answered++;
      end
      completion_log[n].push_back(entry);
      return;
    end

    case (ort_kind[g][t])
      KIND_INIT: begin
        entry.init = 1'b1;
        init_answered++;
      end
      KIND_READBACK: begin
        entry.readback = 1'b1;
        readback_answered++;
        last_readback_response_edge = edge_now;
        readback_valid[w] = 1'b1;
        readback_agent[w] = g;
        final_value[w] = old_value;
        final_version[w] = version;
        entry.delta = old_value - initial_value(w);
        entry.signature = signature(old_value, version, initial_value(w), 20'h0);
      end
      default: begin
        run_completions[g]++;
        run_outstanding--;
        last_run_response_edge = edge_now;
        note_table(g, w, table_value_of(entry.opcode, status, old_value, ort_operand[g][t], ort_compare[g][t]));
        if (exact_table) begin
          table_update_t update;
          update.edge_count = edge_now;
          update.word = w;
          update.value = table_value_of(entry.opcode, status, old_value, ort_operand[g][t], ort_compare[g][t]);
          update.request = table_request_of[g][t];
          table_updates[g].push_back(update);
        end
        case (entry.opcode)
          OP_FETCH_ADD: begin
            new_value = old_value + ort_operand[g][t];
            entry.delta = ort_operand[g][t];
            entry.signature = signature(new_value, version + 20'h1, old_value, version);
          end
          OP_SWAP: begin
            entry.delta = ort_operand[g][t] - old_value;
            entry.signature = signature(ort_operand[g][t], version + 20'h1, old_value, version);
            entry.value_sequence = ort_operand[g][t][42:24];
          end
          OP_CAS: begin
            own_success = (old_value == ort_compare[g][t]);
            entry.success = own_success;
            if (status != (own_success ? STATUS_OK : STATUS_FAIL)) begin
              cas_errors[g]++;
              note_agent_error(n, g, t, w, ERROR_CAS, old_value);
            end
            if (own_success) begin
              cas_success[g]++;
              entry.delta = ort_operand[g][t] - old_value;
              entry.signature = signature(ort_operand[g][t], version + 20'h1, old_value, version);
              entry.value_sequence = ort_operand[g][t][42:24];
            end else begin
              failed[g]++;
            end
          end
          OP_LOAD_EXCL: begin
            if (ll_state[g] == LL_ISSUED && ll_word[g] == w) begin
              ll_state[g] = LL_HELD;
              ll_value[g] = old_value;
            end
          end
          OP_STORE_COND: begin
            entry.success = (status == STATUS_OK);
            if (entry.success) begin
              sc_success[g]++;
              entry.delta = ort_operand[g][t] - ll_value[g];
              entry.signature = signature(ort_operand[g][t], version + 20'h1, ll_value[g], version);
              entry.value_sequence = ort_operand[g][t][42:24];
              if (old_value != ll_value[g]) begin
                sc_errors[g]++;
                note_agent_error(n, g, t, w, ERROR_SC, old_value);
              end
            end else begin
              failed[g]++;
            end
            ll_state[g] = LL_NONE;
            pair_seen[g][w] = edge_now;
          end
          default: begin
          end
        endcase
        word_sum[w] += entry.delta;
        word_signature[w] += entry.signature;
      end
    endcase
    completion_log[n].push_back(entry);
  endfunction

  // The value that a response left in its word
  function automatic logic [63:0] table_value_of(input logic [2:0] opcode, input logic [1:0] status,
                                                 input logic [63:0] old_value, input logic [63:0] operand,
                                                 input logic [63:0] compare);
    case (opcode)
      OP_FETCH_ADD: return (status == STATUS_OK) ? old_value + operand : old_value;
      OP_SWAP: return (status == STATUS_OK) ? operand : old_value;
      OP_CAS: return (old_value == compare) ? operand : old_value;
      OP_STORE_COND: return (status == STATUS_OK) ? operand : old_value;
      default: return old_value;
    endcase
  endfunction

  // REQUESTS
  function automatic void take_request(input int n, input logic [191:0] data);
    issue_t entry;
    logic [47:0] offset;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [2:0] opcode;
    int g;
    int t;
    int w;
    int kind;

    opcode = data[REQ_OP_LSB +: 3];
    g = int'(data[REQ_AGENT_LSB +: 4]);
    t = int'(data[REQ_TAG_LSB +: TAG_BITS]);
    operand = data[REQ_OPERAND_LSB +: 64];
    compare = data[REQ_COMPARE_LSB +: 64];
    offset = data[REQ_ADDR_LSB +: 48] - base_address;
    w = int'(offset[11:3]);

    if (!tracking) begin
      if (!ignoring) begin
        tb_error($sformatf("link %0d %s request from agent %0d with no run started", n, opcode_name(opcode), g));
      end
      return;
    end
    if (ort_busy[g][t]) begin
      return;
    end
    note_rotation(n, g, opcode == OP_STORE || (opcode == OP_LOAD && run_requests[g] >= op_count[g]));

    // classify: stores are INIT's, and loads past an agent's count are READBACK's
    if (opcode == OP_STORE) begin
      kind = KIND_INIT;
      init_issued++;
      if (w / 128 != n || w % NUM_BANKS != g % AGENTS_PER_PARTITION) begin
        tb_error($sformatf("agent %0d stores the initial value of word %0d on link %0d", g, w, n));
      end
      if (init_seen[w]) begin
        tb_error($sformatf("word %0d stored twice in one run", w));
      end
      init_seen[w] = 1'b1;
      if (operand != initial_value(w)) begin
        tb_error($sformatf("initial store of word %0d writes %h", w, operand));
      end
    end else if (opcode == OP_LOAD && run_requests[g] >= op_count[g]) begin
      kind = KIND_READBACK;
      if (readback_issued == 0) begin
        first_readback_request_edge = edge_now;
      end
      readback_issued++;
      if ((n != 1 && n != 2) || w / 256 != n - 1 || w % NUM_BANKS != g % AGENTS_PER_PARTITION) begin
        tb_error($sformatf("agent %0d reads back word %0d on link %0d", g, w, n));
      end
      if (readback_seen[w]) begin
        tb_error($sformatf("word %0d read back twice in one run", w));
      end
      readback_seen[w] = 1'b1;
      if (run_outstanding != 0) begin
        tb_error($sformatf("readback of word %0d with %0d operations still in flight", w, run_outstanding));
      end
    end else begin
      kind = KIND_RUN;
      if (init_answered != NUM_WORDS) begin
        tb_error($sformatf("agent %0d issues a %s with %0d of %0d initial stores answered", g,
                           opcode_name(opcode), init_answered, NUM_WORDS));
      end
      if (readback_issued != 0) begin
        tb_error($sformatf("agent %0d issues a %s after readback began", g, opcode_name(opcode)));
      end
      if (run_total == 0) begin
        first_run_request_edge = edge_now;
      end
      last_run_request_edge = edge_now;
      run_requests[g]++;
      run_total++;
      run_outstanding++;
      if (run_requests[g] > op_count[g] + 1 || (run_requests[g] == op_count[g] + 1 && opcode != OP_STORE_COND)) begin
        tb_error($sformatf("agent %0d issues request %0d, a %s, with OP_COUNT %0d", g, run_requests[g],
                           opcode_name(opcode), op_count[g]));
      end
      if (opcode != OP_STORE_COND) begin
        check_draw(g, opcode, w, operand, compare);
      end
      if (exact_table) begin
        check_table_draw(g, t, opcode, w, compare);
      end
      check_reservation_rule(n, g, opcode, w);
      note_ll_beside_other(g, opcode, w);
      watched_compare_seen += int'(opcode == OP_CAS && compare == watched_compare);
      if (opcode == OP_SWAP || opcode == OP_CAS || opcode == OP_STORE_COND) begin
        if (operand[63:59] != 5'(g) || operand[23:0] != 24'd0 || operand[58:24] != next_sequence[g]) begin
          tb_error($sformatf("agent %0d %s writes %h, expected owner %0d sequence %0d count 0", g,
                             opcode_name(opcode), operand, g, next_sequence[g]));
        end
        next_sequence[g] = operand[58:24] + 35'd1;
      end
    end

    all_requests[g]++;
    ort_busy[g][t] = 1'b1;
    ort_opcode[g][t] = opcode;
    ort_word[g][t] = w;
    ort_operand[g][t] = operand;
    ort_compare[g][t] = compare;
    ort_kind[g][t] = kind;

    entry.edge_count = edge_now;
    entry.agent = g;
    entry.tag = t;
    entry.opcode = opcode;
    entry.word = w;
    entry.operand = operand;
    issue_log[g].push_back(entry);
  endfunction

  // RELEASE 1.5 STEPS (aex_agent draws)
  // With request credits far apart every agent with operations left has its request slot
  // full at a grant, so the partition's arbiter must take the first of them after the agent
  // it granted last.
  localparam int ROTATION_SETTLE = 8;

  function automatic void note_rotation(input int n, input int g, input logic not_run);
    int local_agent;
    int other;
    local_agent = g % AGENTS_PER_PARTITION;
    if (check_rotation && !not_run && edge_now >= rotation_edge[n] + ROTATION_SETTLE) begin
      for (int step = 1; step < AGENTS_PER_PARTITION; step++) begin
        other = (rotation_last[n] + step) % AGENTS_PER_PARTITION;
        if (other == local_agent) begin
          break;
        end
        if (run_requests[n * AGENTS_PER_PARTITION + other] < op_count[n * AGENTS_PER_PARTITION + other]) begin
          tb_error($sformatf("link %0d granted agent %0d after agent %0d while agent %0d still had operations left",
                             n, g, n * AGENTS_PER_PARTITION + rotation_last[n], n * AGENTS_PER_PARTITION + other));
        end
      end
      rotation_checked++;
    end
    rotation_last[n] = local_agent;
    rotation_edge[n] = edge_now;
  endfunction

  // Only a busy entry for the LL's own word holds the LL back, so with a slow fabric some
  // LLs must leave while the agent has other words in flight.
  function automatic void note_ll_beside_other(input int g, input logic [2:0] opcode, input int w);
    if (opcode != OP_LOAD_EXCL) begin
      return;
    end
    for (int t = 0; t < 8; t++) begin
      if (ort_busy[g][t] && ort_kind[g][t] == KIND_RUN && ort_word[g][t] != w) begin
        ll_beside_other[g]++;
        return;
      end
    end
  endfunction

  // An agent issues LL only with nothing in flight to that word, and then nothing
  // but the SC to that word until the SC has been answered.
  function automatic void check_reservation_rule(input int n, input int g, input logic [2:0] opcode,
                                                 input int w);
    logic in_flight;
    in_flight = 1'b0;
    for (int t = 0; t < 8; t++) begin
      if (ort_busy[g][t] && ort_word[g][t] == w && ort_kind[g][t] == KIND_RUN) begin
        in_flight = 1'b1;
      end
    end
    case (opcode)
      OP_LOAD_EXCL: begin
        if (ll_state[g] != LL_NONE) begin
          tb_error($sformatf("agent %0d issues LL to word %0d while its reservation on word %0d is open", g, w,
                             ll_word[g]));
        end
        if (in_flight) begin
          tb_error($sformatf("agent %0d issues LL to word %0d with its own request to it in flight", g, w));
        end
        ll_state[g] = LL_ISSUED;
        ll_word[g] = w;
        pair_seen[g][w] = edge_now;
      end
      OP_STORE_COND: begin
        if (ll_state[g] != LL_HELD || ll_word[g] != w) begin
          tb_error($sformatf("agent %0d issues SC to word %0d without an answered LL to it", g, w));
        end
        ll_state[g] = SC_ISSUED;
      end
      default: begin
        if (ll_state[g] != LL_NONE && ll_word[g] == w) begin
          tb_error($sformatf("agent %0d issues a %s to word %0d between its LL and SC", g, opcode_name(opcode),
                             w));
        end
      end
    endcase
  endfunction

  // MONITOR
  always @(posedge core_clk) begin
    while (performed_log.size() > 0) begin
      replay(performed_log.pop_front());
      replayed++;
    end
    if (tracking) begin
      for (int n = 0; n < NUM_PARTITIONS; n++) begin
        if (rsp_valid[n] === 1'b1) begin
          take_response(n, rsp_data[n]);
        end
      end
    end
    if (enabled) begin
      for (int n = 0; n < NUM_PARTITIONS; n++) begin
        if (req_valid[n] === 1'b1) begin
          take_request(n, req_data[n]);
        end
      end
    end
  end

  // PREDICTION AT RUN END
  function automatic void predict(input logic readback_reached);
    logic [63:0] expected_sum;
    logic [63:0] expected_signature;
    predicted_mismatches = 0;
    predicted_agent_errors = 0;
    predicted_retired = 0;
    for (int a = 0; a < NUM_AGENTS; a++) begin
      predicted_agent_errors += cas_errors[a] + sc_errors[a] + status_errors[a];
      predicted_retired += run_completions[a];
    end
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      predicted_agent_errors += dropped[p];
    end
    if (!readback_reached) begin
      return;
    end
    for (int w = 0; w < NUM_WORDS; w++) begin
      if (!readback_valid[w]) begin
        tb_error($sformatf("word %0d was not read back", w));
        continue;
      end
      if ((final_value[w] !== shadow_value[w] || final_version[w] !== shadow_version[w]) && !readback_forced(w)) begin
        tb_error($sformatf("readback of word %0d gave %h/%0d, the fabric holds %h/%0d", w, final_value[w],
                           final_version[w], shadow_value[w], shadow_version[w]));
      end
      expected_sum = final_value[w] - initial_value(w);
      expected_signature = signature(final_value[w], final_version[w], initial_value(w), 20'h0);
      word_sum_bad[w] = (word_sum[w] != expected_sum);
      word_signature_bad[w] = (word_signature[w] != expected_signature);
      word_fail[w] = word_sum_bad[w] || word_signature_bad[w];
      if (word_fail[w]) begin
        predicted_mismatches++;
      end
    end
  endfunction

  function automatic logic readback_forced(input int w);
    foreach (injected_log[i]) begin
      if (injected_log[i].kind == FAULT_READBACK_VALUE && injected_log[i].word == w) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int total_of(input int which);
    int total;
    total = 0;
    for (int a = 0; a < NUM_AGENTS; a++) begin
      total += (which == 0) ? cas_success[a] : (which == 1) ? sc_success[a] : failed[a];
    end
    return total;
  endfunction

  function automatic int agent_errors_of(input int a);
    return cas_errors[a] + sc_errors[a] + status_errors[a];
  endfunction

endmodule
