module aex_tb_fabric (
  input  logic             core_clk,
  input  logic [3:0]       link_up,
  input  logic [3:0]       req_valid,
  input  logic [3:0][191:0] req_data,
  output logic [3:0]       req_credit,
  output logic [3:0]       rsp_valid,
  output logic [3:0][95:0] rsp_data,
  input  logic [3:0]       rsp_credit,
  input  int unsigned      ort_change_edge
);

  timeunit 1ns;
  timeprecision 1ps;

  import aex_pkg::*;
  import aex_tb_pkg::*;

  localparam int LINKS = 4;

  typedef struct {
    int link;
    int epoch;
    int agent;
    int tag;
    logic [2:0] opcode;
    int word;
    logic [63:0] operand;
    logic [63:0] compare;
    int unsigned arrival;
    int unsigned perform_at;
    int unsigned respond_at;
    logic performed;
    logic responded;
    logic discarded;
    logic dropped;
    logic collide;
    logic withheld;
    logic [7:0] eligible;
    int send_tag;
    logic [63:0] old_value;
    logic [19:0] old_version;
    logic [1:0] status;
  } request_t;

  // SETTINGS
  logic enabled = 1'b0;
  logic [47:0] base_address = 48'h0;
  int latency = 20;
  int perform_delay = 10;
  logic reorder = 1'b0;
  int request_credits = 8;
  int credit_return_delay = 2;
  int credit_throttle = 0;
  int response_credit_limit = RSP_BUFFER_DEPTH;
  int straggler_count = 0;
  int straggler_link = -1;
  int straggler_latency = 600;
  logic keep_own_reservation = 1'b0;

  // FAULT ARMING
  typedef struct {
    fault_kind_t kind;
    int count;
    int link;
    int agent;
    int number;
    int opcode;
    int bank;
    int seen;
  } fault_spec_t;

  fault_spec_t fault_specs[$];

  // Old values reported in place of the word's, each once, for the next request of its
  // opcode to its word
  typedef struct {
    fault_kind_t kind;
    int word;
    logic [2:0] opcode;
    logic [63:0] value;
  } forced_old_t;

  forced_old_t forced_olds[$];

  // Bits flipped in the old value of every load of an agent, from the word as it is then
  logic [63:0] load_flip[NUM_AGENTS] = '{default: 64'h0};
  int flipped_compares = 0;

  // Up to this many cycles added at random to each response's latency
  int response_jitter = 0;

  // Fetch-adds of an agent answered FAIL, which only CAS and SC may be, and not performed
  int fail_status[NUM_AGENTS] = '{default: 0};

  // UNANSWERED REQUESTS
  // A withheld request is performed and never answered. Of one agent's INIT stores, or of
  // its RUN requests, the first withhold_after pass, and then its next withhold_count requests
  // of withhold_opcode (-1 for any) are withheld.
  int withhold_agent = -1;
  logic withhold_init = 1'b0;
  int withhold_after = 0;
  int withhold_opcode = -1;
  int withhold_count = 0;
  int withhold_seen = 0;
  int withheld_tags[$];

  // QUIET SPELLS
  // Once quiet_after more responses have left, the stops send no response and no request
  // credit until ort_busy has stood unchanged for quiet_cycles cycles, as the pins show it
  // in ort_change_edge
  int quiet_after = 0;
  int quiet_cycles = 0;
  logic quiet_active = 1'b0;
  int quiet_spells = 0;

  // WORD MEMORY
  logic [63:0] memory_value[NUM_WORDS];
  logic [19:0] memory_version[NUM_WORDS];
  logic [63:0] previous_value[NUM_WORDS];
  logic [19:0] previous_version[NUM_WORDS];
  logic previous_valid[NUM_WORDS];
  int last_swap_id[NUM_WORDS];

  // EXCLUSIVE MONITOR
  logic reservation_valid[NUM_AGENTS];
  int reservation_word[NUM_AGENTS];

  // REQUESTS IN THE FABRIC
  request_t requests[int];
  int active_ids[$];
  int next_id = 0;
  logic collide_done[2] = '{1'b0, 1'b0};

  // LINK STATE
  logic link_seen_up[LINKS];
  int epoch[LINKS];
  int request_balance[LINKS];
  int credits_to_send[LINKS];
  int credit_returns[LINKS][$];
  int response_credits[LINKS];
  int throttle_count[LINKS];
  int unsigned requests_seen[LINKS];
  int unsigned responses_sent[LINKS];
  int unsigned discarded_count[LINKS];

  initial begin
    req_credit = '0;
    rsp_valid = '0;
    rsp_data = '0;
    for (int w = 0; w < NUM_WORDS; w++) begin
      memory_value[w] = 64'h0;
      memory_version[w] = 20'h0;
      previous_value[w] = 64'h0;
      previous_version[w] = 20'h0;
      previous_valid[w] = 1'b0;
      last_swap_id[w] = -1;
    end
    for (int a = 0; a < NUM_AGENTS; a++) begin
      reservation_valid[a] = 1'b0;
      reservation_word[a] = 0;
    end
    for (int n = 0; n < LINKS; n++) begin
      link_seen_up[n] = 1'b0;
      epoch[n] = 0;
      request_balance[n] = 0;
      credits_to_send[n] = 0;
      response_credits[n] = 0;
      throttle_count[n] = 0;
      requests_seen[n] = 0;
      responses_sent[n] = 0;
      discarded_count[n] = 0;
    end
  end

  // CONTROL FROM THE TEST
  task automatic enable();
    for (int n = 0; n < LINKS; n++) begin
      link_seen_up[n] = 1'b0;
      credits_to_send[n] = 0;
      credit_returns[n].delete();
      request_balance[n] = 0;
      response_credits[n] = 0;
    end
    enabled = 1'b1;
  endtask

  function automatic void arm_fault(input fault_kind_t kind, input int count, input int link, input int agent,
                                    input int number, input int opcode, input int bank);
    fault_spec_t spec;
    spec.kind = kind;
    spec.count = count;
    spec.link = link;
    spec.agent = agent;
    spec.number = number;
    spec.opcode = opcode;
    spec.bank = bank;
    spec.seen = 0;
    fault_specs.push_back(spec);
  endfunction

  function automatic void force_old(input fault_kind_t kind, input int word, input logic [2:0] opcode,
                                    input logic [63:0] value);
    forced_old_t entry;
    entry.kind = kind;
    entry.word = word;
    entry.opcode = opcode;
    entry.value = value;
    forced_olds.push_back(entry);
  endfunction

  function automatic void disarm_faults();
    fault_specs.delete();
    forced_olds.delete();
    load_flip = '{default: 64'h0};
    fail_status = '{default: 0};
    withhold_agent = -1;
    withhold_count = 0;
    withhold_seen = 0;
    withheld_tags.delete();
    quiet_after = 0;
    quiet_active = 1'b0;
    quiet_spells = 0;
    collide_done[0] = 1'b0;
    collide_done[1] = 1'b0;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (active_ids[i]) begin
      if (!requests[active_ids[i]].performed || !requests[active_ids[i]].responded) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int unperformed();
    int count;
    count = 0;
    foreach (active_ids[i]) begin
      if (!requests[active_ids[i]].performed) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void first_outstanding(output int agent, output int tag);
    int best;
    best = 1 << 20;
    agent = -1;
    tag = -1;
    foreach (active_ids[i]) begin
      int id;
      id = active_ids[i];
      if (!requests[id].responded && !requests[id].discarded && !requests[id].dropped &&
          requests[id].epoch == epoch[requests[id].link] &&
          requests[id].agent * ORT_DEPTH + requests[id].tag < best) begin
        best = requests[id].agent * ORT_DEPTH + requests[id].tag;
        agent = requests[id].agent;
        tag = requests[id].tag;
      end
    end
  endfunction

  function automatic void report();
    for (int n = 0; n < LINKS; n++) begin
      tb_info($sformatf("link %0d carried %0d requests and %0d responses, and discarded %0d at link resets", n,
                        requests_seen[n], responses_sent[n], discarded_count[n]));
    end
  endfunction

  function automatic logic [63:0] word_value(input int word);
    return memory_value[word];
  endfunction

  function automatic logic [19:0] word_version(input int word);
    return memory_version[word];
  endfunction

  // FAULT SELECTION
  function automatic int fault_match(input fault_kind_t kind, input int id);
    foreach (fault_specs[i]) begin
      if (fault_specs[i].kind == kind && fault_specs[i].count > 0 &&
          (fault_specs[i].link < 0 || requests[id].link == fault_specs[i].link) &&
          (fault_specs[i].agent < 0 || requests[id].agent == fault_specs[i].agent) &&
          (fault_specs[i].opcode < 0 || int'(requests[id].opcode) == fault_specs[i].opcode) &&
          (fault_specs[i].bank < 0 || requests[id].word % NUM_BANKS == fault_specs[i].bank) &&
          (i >= 8 || requests[id].eligible[i])) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic fault_applies(input fault_kind_t kind, input int id);
    return fault_match(kind, id) >= 0;
  endfunction

  function automatic void note_fault(input fault_kind_t kind, input int id, input int wrong_tag);
    injected_t entry;
    int i;
    i = fault_match(kind, id);
    if (i >= 0) begin
      fault_specs[i].count--;
    end
    entry.kind = kind;
    entry.link = requests[id].link;
    entry.agent = requests[id].agent;
    entry.tag = requests[id].tag;
    entry.wrong_tag = wrong_tag;
    entry.word = requests[id].word;
    entry.edge_count = edge_now;
    injected_log.push_back(entry);
    tb_info($sformatf("fabric injects %s on link %0d agent %0d tag %0d word %0d", kind.name(),
                      entry.link, entry.agent, entry.tag, entry.word));
  endfunction

  // REQUEST INTAKE
  function automatic void take_request(input int n, input logic [191:0] data);
    request_t entry;
    logic [47:0] offset;
    int id;
    int delay;

    entry.link = n;
    entry.epoch = epoch[n];
    entry.opcode = data[REQ_OP_LSB +: 3];
    entry.agent = int'(data[REQ_AGENT_LSB +: 4]);
    entry.tag = int'(data[REQ_TAG_LSB +: TAG_BITS]);
    entry.operand = data[REQ_OPERAND_LSB +: 64];
    entry.compare = data[REQ_COMPARE_LSB +: 64];
    offset = data[REQ_ADDR_LSB +: 48] - base_address;
    entry.word = int'(offset[11:3]);
    entry.arrival = edge_now;
    entry.performed = 1'b0;
    entry.responded = 1'b0;
    entry.discarded = 1'b0;
    entry.dropped = 1'b0;
    entry.collide = 1'b0;
    entry.withheld = 1'b0;
    entry.send_tag = entry.tag;
    entry.old_value = 64'h0;
    entry.old_version = 20'h0;
    entry.status = STATUS_OK;

    // request checks
    if ($isunknown(data)) begin
      tb_error($sformatf("link %0d request has unknown bits: %h", n, data));
    end
    if (entry.opcode > OP_STORE_COND) begin
      tb_error($sformatf("link %0d request with opcode %0d", n, entry.opcode));
    end
    if (entry.agent / AGENTS_PER_PARTITION != n) begin
      tb_error($sformatf("link %0d request from agent %0d of another partition", n, entry.agent));
    end
    if (entry.tag >= ORT_DEPTH) begin
      tb_error($sformatf("link %0d request with tag %0d beyond the ORT", n, entry.tag));
    end
    if (offset[2:0] != 3'd0 || offset[47:12] != 36'd0) begin
      tb_error($sformatf("link %0d request address %h outside the pool at %h", n, data[REQ_ADDR_LSB +: 48],
                         base_address));
    end
    if (data[191:186] != 6'd0) begin
      tb_error($sformatf("link %0d request spare bits %b", n, data[191:186]));
    end
    if ((entry.opcode == OP_LOAD || entry.opcode == OP_LOAD_EXCL) && entry.operand != 64'h0) begin
      tb_error($sformatf("link %0d %s with operand %h", n, opcode_name(entry.opcode), entry.operand));
    end
    if (entry.opcode == OP_FETCH_ADD && (entry.operand == 64'h0 || entry.operand > 64'd255)) begin
      tb_error($sformatf("link %0d fetch-add with addend %h", n, entry.operand));
    end
    if (entry.opcode != OP_CAS && entry.compare != 64'h0) begin
      tb_error($sformatf("link %0d %s with compare value %h", n, opcode_name(entry.opcode), entry.compare));
    end
    foreach (active_ids[i]) begin
      if (requests[active_ids[i]].agent == entry.agent && requests[active_ids[i]].tag == entry.tag &&
          requests[active_ids[i]].epoch == epoch[n] && !requests[active_ids[i]].responded &&
          !requests[active_ids[i]].dropped) begin
        tb_error($sformatf("link %0d agent %0d reuses busy tag %0d", n, entry.agent, entry.tag));
      end
    end

    // faults count the requests that they could hit
    entry.eligible = '0;
    foreach (fault_specs[i]) begin
      if ((fault_specs[i].link < 0 || n == fault_specs[i].link) &&
          (fault_specs[i].agent < 0 || entry.agent == fault_specs[i].agent) &&
          (fault_specs[i].opcode < 0 || int'(entry.opcode) == fault_specs[i].opcode) &&
          (fault_specs[i].bank < 0 || entry.word % NUM_BANKS == fault_specs[i].bank)) begin
        fault_specs[i].seen++;
        if (i < 8 && fault_specs[i].seen >= fault_specs[i].number) begin
          entry.eligible[i] = 1'b1;
        end
      end
    end

    // timing
    if (straggler_count > 0 && (straggler_link < 0 || straggler_link == n)) begin
      straggler_count--;
      entry.perform_at = edge_now + straggler_latency - 1;
      entry.respond_at = edge_now + straggler_latency;
    end else begin
      if (reorder) begin
        delay = random_range(0, latency - 1);
      end else begin
        delay = perform_delay;
      end
      entry.perform_at = edge_now + delay;
      entry.respond_at = edge_now + latency;
      if (response_jitter > 0) begin
        entry.respond_at += random_range(0, response_jitter);
      end
    end

    // withheld for good
    if (withhold_count > 0 && entry.agent == withhold_agent && ((entry.opcode == OP_STORE) == withhold_init)) begin
      if (withhold_seen >= withhold_after && (withhold_opcode < 0 || int'(entry.opcode) == withhold_opcode)) begin
        entry.withheld = 1'b1;
        withhold_count--;
        withheld_tags.push_back(entry.tag);
        tb_info($sformatf("link %0d withholds the answer to agent %0d tag %0d, a %s of word %0d", n, entry.agent,
                          entry.tag, opcode_name(entry.opcode), entry.word));
      end
      withhold_seen++;
    end

    id = next_id;
    next_id++;
    requests[id] = entry;
    active_ids.push_back(id);
    requests_seen[n]++;
  endfunction

  // PERFORMING
  // A write clears every other agent's reservation on its word, and the writer's own
  // unless the fabric keeps it
  function automatic void clear_reservations(input int word, input int writer);
    for (int a = 0; a < NUM_AGENTS; a++) begin
      if (reservation_valid[a] && reservation_word[a] == word && !(keep_own_reservation && a == writer)) begin
        reservation_valid[a] = 1'b0;
      end
    end
  endfunction

  function automatic void write_word(input int word, input logic [63:0] value, input logic [19:0] version,
                                     input int writer);
    previous_value[word] = memory_value[word];
    previous_version[word] = memory_version[word];
    previous_valid[word] = 1'b1;
    memory_value[word] = value;
    memory_version[word] = version;
    clear_reservations(word, writer);
  endfunction

  function automatic void perform(input int id);
    request_t entry;
    performed_t record;
    logic [63:0] current;
    logic [19:0] version;
    logic written;
    logic success;
    int other;
    int forced;
    int w;

    entry = requests[id];
    w = entry.word;
    current = memory_value[w];
    version = memory_version[w];
    written = 1'b0;
    entry.old_value = current;
    entry.old_version = version;
    entry.status = STATUS_OK;

    // An operation answered ERROR is not performed
    if (fault_applies(FAULT_STATUS_ERROR, id)) begin
      note_fault(FAULT_STATUS_ERROR, id, entry.tag);
      entry.status = STATUS_ERROR;
    end else if (fail_status[entry.agent] > 0 && entry.opcode == OP_FETCH_ADD) begin
      fail_status[entry.agent]--;
      note_fault(FAULT_STATUS_ERROR, id, entry.tag);
      entry.status = STATUS_FAIL;
    end else begin
      case (entry.opcode)
        OP_LOAD: begin
        end
        OP_STORE: begin
          write_word(w, entry.operand, 20'h0, entry.agent);
          previous_valid[w] = 1'b0;
          written = 1'b1;
          last_swap_id[w] = -1;
        end
        OP_FETCH_ADD: begin
          if (fault_applies(FAULT_FETCH_ADD_OLD, id) && previous_valid[w]) begin
            entry.old_value = previous_value[w];
            entry.old_version = previous_version[w];
            note_fault(FAULT_FETCH_ADD_OLD, id, entry.tag);
          end
          write_word(w, current + entry.operand, version + 20'h1, entry.agent);
          written = 1'b1;
          last_swap_id[w] = -1;
        end
        OP_SWAP: begin
          write_word(w, entry.operand, version + 20'h1, entry.agent);
          written = 1'b1;
          other = last_swap_id[w];
          last_swap_id[w] = id;
          if (other >= 0 && fault_applies(FAULT_SWAP_EXCHANGE, id) && requests.exists(other)) begin
            if (requests[other].agent != entry.agent && !requests[other].responded &&
                !requests[other].discarded && requests[other].epoch == epoch[requests[other].link]) begin
              entry.old_value = requests[other].old_value;
              entry.old_version = requests[other].old_version;
              requests[other].old_value = current;
              requests[other].old_version = version;
              note_fault(FAULT_SWAP_EXCHANGE, id, entry.tag);
              last_swap_id[w] = -1;
            end
          end
        end
        OP_CAS: begin
          success = (current == entry.compare);
          if (load_flip[entry.agent] != 64'h0 && entry.compare == (current ^ load_flip[entry.agent])) begin
            flipped_compares++;
          end
          if (success) begin
            write_word(w, entry.operand, version + 20'h1, entry.agent);
            written = 1'b1;
            last_swap_id[w] = -1;
          end
          entry.status = success ? STATUS_OK : STATUS_FAIL;
          if (fault_applies(FAULT_CAS_STATUS, id)) begin
            entry.status = success ? STATUS_FAIL : STATUS_OK;
            note_fault(FAULT_CAS_STATUS, id, entry.tag);
          end else if (fault_applies(FAULT_CAS_COLLIDE, id) && (entry.link == 0 || entry.link == 1) &&
                       !collide_pending_on(entry.link) && !collide_done[entry.link]) begin
            entry.status = success ? STATUS_FAIL : STATUS_OK;
            entry.collide = 1'b1;
            collide_done[entry.link] = 1'b1;
            requests[id].collide = 1'b1;
            note_fault(FAULT_CAS_COLLIDE, id, entry.tag);
          end
        end
        OP_LOAD_EXCL: begin
          reservation_valid[entry.agent] = 1'b1;
          reservation_word[entry.agent] = w;
        end
        OP_STORE_COND: begin
          success = reservation_valid[entry.agent] && reservation_word[entry.agent] == w;
          if (!success && fault_applies(FAULT_SC_SUCCESS, id)) begin
            success = 1'b1;
            note_fault(FAULT_SC_SUCCESS, id, entry.tag);
          end
          reservation_valid[entry.agent] = 1'b0;
          if (success) begin
            write_word(w, entry.operand, version + 20'h1, entry.agent);
            written = 1'b1;
            last_swap_id[w] = -1;
          end
          entry.status = success ? STATUS_OK : STATUS_FAIL;
        end
        default: begin
          entry.status = STATUS_ERROR;
        end
      endcase
    end

    forced = -1;
    foreach (forced_olds[i]) begin
      if (forced < 0 && forced_olds[i].word == w && forced_olds[i].opcode == entry.opcode &&
          entry.status == STATUS_OK) begin
        forced = i;
      end
    end
    if (forced >= 0) begin
      entry.old_value = forced_olds[forced].value;
      note_fault(forced_olds[forced].kind, id, entry.tag);
      forced_olds.delete(forced);
    end

    if (entry.opcode == OP_LOAD && entry.status == STATUS_OK && load_flip[entry.agent] != 64'h0) begin
      entry.old_value = current ^ load_flip[entry.agent];
      note_fault(FAULT_OLD_VALUE, id, entry.tag);
    end

    entry.performed = 1'b1;
    requests[id] = entry;

    record.edge_count = edge_now;
    record.link = entry.link;
    record.agent = entry.agent;
    record.tag = entry.tag;
    record.opcode = entry.opcode;
    record.word = w;
    record.operand = entry.operand;
    record.compare = entry.compare;
    record.old_value = current;
    record.old_version = version;
    record.status = entry.status;
    record.written = written;
    record.stale = (entry.epoch != epoch[entry.link]);
    performed_log.push_back(record);
  endfunction

  function automatic logic collide_pending_on(input int n);
    foreach (active_ids[i]) begin
      if (requests[active_ids[i]].collide && requests[active_ids[i]].link == n) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // RESPONSE SELECTION
  function automatic int pick_response(input int n, input logic collide);
    foreach (active_ids[i]) begin
      int id;
      id = active_ids[i];
      if (requests[id].link == n && requests[id].performed && !requests[id].responded &&
          !requests[id].discarded && !requests[id].dropped && !requests[id].withheld &&
          requests[id].collide == collide && requests[id].respond_at <= edge_now + 1) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int free_tag(input int agent, input int busy_tag);
    for (int t = 0; t < ORT_DEPTH; t++) begin
      logic busy;
      busy = (t == busy_tag);
      foreach (active_ids[i]) begin
        if (requests[active_ids[i]].agent == agent && requests[active_ids[i]].tag == t &&
            !requests[active_ids[i]].responded && !requests[active_ids[i]].discarded) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic logic [95:0] response_of(input int id);
    logic [95:0] data;
    data = '0;
    data[RSP_OP_LSB +: 3] = requests[id].opcode;
    data[RSP_AGENT_LSB +: 4] = 4'(requests[id].agent);
    data[RSP_TAG_LSB +: TAG_BITS] = TAG_BITS'(requests[id].send_tag);
    data[RSP_STATUS_LSB +: 2] = requests[id].status;
    data[RSP_OLD_LSB +: 64] = requests[id].old_value;
    data[RSP_VERSION_LSB +: VERSION_BITS] = requests[id].old_version;
    return data;
  endfunction

  function automatic void retire_finished();
    int keep[$];
    foreach (active_ids[i]) begin
      int id;
      id = active_ids[i];
      if (requests[id].performed && (requests[id].responded || requests[id].discarded || requests[id].dropped)) begin
        requests.delete(id);
      end else begin
        keep.push_back(id);
      end
    end
    active_ids = keep;
  endfunction

  // STOPS
  always @(posedge core_clk) begin
    logic [3:0] credit_pulse;
    logic [3:0] response_valid;
    logic [3:0][95:0] response_data;
    int chosen[LINKS];
    int held[LINKS];

    credit_pulse = '0;
    response_valid = '0;
    response_data = '0;

    if (enabled) begin
      // link state
      for (int n = 0; n < LINKS; n++) begin
        if ($isunknown(link_up[n])) begin
          tb_error($sformatf("mesh%0d_link_up is unknown", n));
        end
        if (link_seen_up[n] && !link_up[n]) begin
          epoch[n]++;
          foreach (active_ids[i]) begin
            if (requests[active_ids[i]].link == n && !requests[active_ids[i]].responded) begin
              requests[active_ids[i]].discarded = 1'b1;
              discarded_count[n]++;
            end
          end
          for (int a = n * AGENTS_PER_PARTITION; a < (n + 1) * AGENTS_PER_PARTITION; a++) begin
            reservation_valid[a] = 1'b0;
          end
          credit_returns[n].delete();
          credits_to_send[n] = 0;
          request_balance[n] = 0;
          response_credits[n] = 0;
          tb_info($sformatf("link %0d down", n));
        end
        if (!link_seen_up[n] && link_up[n] === 1'b1) begin
          credit_returns[n].delete();
          credits_to_send[n] = request_credits;
          request_balance[n] = 0;
          response_credits[n] = 0;
          throttle_count[n] = 0;
          tb_info($sformatf("link %0d up", n));
        end
        link_seen_up[n] = (link_up[n] === 1'b1);
      end

      // requests at the port
      for (int n = 0; n < LINKS; n++) begin
        if ($isunknown(req_valid[n])) begin
          tb_error($sformatf("mesh%0d_req_valid is unknown", n));
        end else if (req_valid[n]) begin
          if (!link_seen_up[n]) begin
            tb_error($sformatf("link %0d request while link_up is low", n));
          end else begin
            if (request_balance[n] <= 0) begin
              tb_error($sformatf("link %0d request without a request credit", n));
            end
            request_balance[n]--;
            credit_returns[n].push_back(int'(edge_now) + credit_return_delay);
          end
          take_request(n, req_data[n]);
        end
      end

      // response credits from the block, never while its link is down
      for (int n = 0; n < LINKS; n++) begin
        if (link_up[n] !== 1'b1 && rsp_credit[n] !== 1'b0) begin
          tb_error($sformatf("mesh%0d_rsp_credit is %b while mesh%0d_link_up is %b", n, rsp_credit[n], n, link_up[n]));
        end
        if (link_seen_up[n] && rsp_credit[n] === 1'b1) begin
          response_credits[n]++;
          if (response_credits[n] > response_credit_limit) begin
            tb_error($sformatf("link %0d holds %0d response credits, more than %0d", n,
                               response_credits[n], response_credit_limit));
          end
        end
      end

      // perform in the fabric's order: arrival order, link order within an edge
      foreach (active_ids[i]) begin
        if (!requests[active_ids[i]].performed && requests[active_ids[i]].perform_at <= edge_now) begin
          perform(active_ids[i]);
        end
      end

      // responses, one per link and edge
      for (int n = 0; n < LINKS; n++) begin
        chosen[n] = -1;
        held[n] = -1;
        if (link_seen_up[n]) begin
          chosen[n] = pick_response(n, 1'b0);
          held[n] = pick_response(n, 1'b1);
        end
      end

      // forced collision: both held responses leave on one edge
      if (held[0] >= 0 && held[1] >= 0 && response_credits[0] > 0 && response_credits[1] > 0) begin
        chosen[0] = held[0];
        chosen[1] = held[1];
        requests[held[0]].collide = 1'b0;
        requests[held[1]].collide = 1'b0;
      end

      // end of a quiet spell
      // A response or a request credit that stands at the port in cycle e changes ort_busy in
      // e + 4 at the earliest, the response in its cycle 3 and the credit through the port flop
      // and the credit count to a grant in e + 2. So the spell ends at the edge that starts
      // cycle e = last change + quiet_cycles - 3, which leaves exactly quiet_cycles cycles
      // unchanged. ort_change_edge shows a change three or four cycles late. A change that it
      // has not shown by then, from a credit held since before the spell, would shorten the
      // spell, and the bench's own measure of the spell would catch it.
      if (quiet_active && edge_now + 3 >= ort_change_edge + quiet_cycles) begin
        quiet_active = 1'b0;
        tb_info($sformatf("stops answer again in cycle %0d, ORTs unchanged since cycle %0d", edge_now, ort_change_edge));
      end

      for (int n = 0; n < LINKS; n++) begin
        if (chosen[n] >= 0 && (response_credits[n] <= 0 || quiet_active)) begin
          chosen[n] = -1;
        end
      end

      for (int n = 0; n < LINKS; n++) begin
        int id;
        id = chosen[n];
        if (id >= 0) begin
          if (fault_applies(FAULT_DROP, id)) begin
            requests[id].dropped = 1'b1;
            note_fault(FAULT_DROP, id, requests[id].tag);
          end else begin
            if (fault_applies(FAULT_TAG, id)) begin
              int wrong;
              wrong = free_tag(requests[id].agent, requests[id].tag);
              if (wrong >= 0) begin
                requests[id].send_tag = wrong;
                note_fault(FAULT_TAG, id, wrong);
                requests[id].dropped = 1'b1;
              end
            end
            requests[id].responded = 1'b1;
            response_credits[n]--;
            response_valid[n] = 1'b1;
            response_data[n] = response_of(id);
            responses_sent[n]++;
            if (quiet_after > 0) begin
              quiet_after--;
              if (quiet_after == 0 && quiet_cycles > 0) begin
                quiet_active = 1'b1;
                quiet_spells++;
              end
            end
          end
        end
      end

      // request credits; old requests must be performed before the first grant
      for (int n = 0; n < LINKS; n++) begin
        logic old_pending;
        old_pending = 1'b0;
        foreach (active_ids[i]) begin
          if (requests[active_ids[i]].link == n && requests[active_ids[i]].epoch != epoch[n] &&
              !requests[active_ids[i]].performed) begin
            old_pending = 1'b1;
          end
        end
        while (credit_returns[n].size() > 0 && credit_returns[n][0] <= int'(edge_now)) begin
          void'(credit_returns[n].pop_front());
          credits_to_send[n]++;
        end
        if (link_seen_up[n] && !old_pending && !quiet_active && credits_to_send[n] > 0) begin
          if (throttle_count[n] == 0) begin
            credit_pulse[n] = 1'b1;
            credits_to_send[n]--;
            request_balance[n]++;
            throttle_count[n] = credit_throttle;
          end else begin
            throttle_count[n]--;
          end
        end
      end

      retire_finished();
    end

    req_credit <= credit_pulse;
    rsp_valid <= response_valid;
    rsp_data <= response_data;
  end

endmodule
