const
  AGENTS: 2;
  WORDS: 2;
  ORT_ENTRIES: 2;
  REQUEST_CREDITS: 2;
  RESPONSE_CREDITS: 2;
  VALUES: 4;
  -- Operations of each agent in the first run and after the reset
  OPS_FIRST_AGENT: 2;
  OPS_OTHER_AGENT: 2;
  OPS_AFTER_RESET: 1;
  RESETS: 1;
  WIRE: 4;
  INIT_VALUE: 0;

  -- Variants that must fail, set by run.sh
  GRANT_BEFORE_OLD_DONE: false;
  LL_WITH_OUTSTANDING: false;
  RELEASE_WORD_AT_SC_ISSUE: false;
  MONITOR_KEEPS_OWN_RESERVATION: false;
  EARLY_LINK_UP: false;

type
  agent_t: 0..AGENTS-1;
  word_t: 0..WORDS-1;
  tag_t: 0..ORT_ENTRIES-1;
  value_t: 0..VALUES-1;
  ops_t: 0..OPS_FIRST_AGENT;
  resets_t: 0..RESETS;
  request_credit_t: 0..REQUEST_CREDITS;
  response_credit_t: 0..RESPONSE_CREDITS;
  fill_t: 0..WIRE;
  index_t: 0..WIRE-1;

  opcode_t: enum { STORE, FETCH_ADD, SWAP, CAS, LOAD_EXCL, STORE_COND };
  status_t: enum { OK, FAIL };
  kind_t: enum { RESPONSE, REQUEST_CREDIT };
  pair_t: enum { PAIR_IDLE, PAIR_LL_ISSUED, PAIR_SC_READY, PAIR_SC_ISSUED };
  phase_t: enum { RESET, INIT, RUN };

  request_t: record
    valid: boolean;
    agent: agent_t;
    tag: tag_t;
    opcode: opcode_t;
    word: word_t;
    operand: value_t;
    compare: value_t;
  end;

  message_t: record
    kind: kind_t;
    agent: agent_t;
    tag: tag_t;
    opcode: opcode_t;
    word: word_t;
    status: status_t;
    old: value_t;
    after: value_t;     -- the word's value after the operation, for the model's own check
  end;

  wire_t: record
    fill: fill_t;
    slots: array [index_t] of message_t;
  end;

  entry_t: record
    busy: boolean;
    opcode: opcode_t;
    word: word_t;
    operand: value_t;
    compare: value_t;
  end;

  agent_state_t: record
    ort: array [tag_t] of entry_t;
    pair: pair_t;
    reserved_word: word_t;
    reserved_value: value_t;
    ops_left: ops_t;
  end;

var
  -- BLOCK: link layer, agent partition and the checker's sums
  phase: phase_t;
  block_up: boolean;
  resets_left: resets_t;
  request_credits: request_credit_t;
  agents: array [agent_t] of agent_state_t;
  init_sent: array [word_t] of boolean;
  init_done: array [word_t] of boolean;
  sums: array [word_t] of value_t;

  -- WIRE FROM THE STOP
  -- The block's signals reach the stop at once. The stop's reach the block through a fixed-latency
  -- register chain, which keeps their order.
  wire: wire_t;

  -- STOP AND FABRIC
  stop_up: boolean;
  held: array [tag_t] of array [agent_t] of request_t;
  stale: array [tag_t] of array [agent_t] of request_t;
  grants_owed: request_credit_t;
  response_credits: response_credit_t;
  waiting: wire_t;
  memory: array [word_t] of value_t;
  reserved: array [agent_t] of boolean;
  reserved_at: array [agent_t] of word_t;

-- QUEUES

procedure push(var q: wire_t; m: message_t);
begin
  assert q.fill < WIRE "wire model too short";
  q.slots[q.fill] := m;
  q.fill := q.fill + 1;
end;

procedure pop(var q: wire_t);
begin
  for i: index_t do
    if i + 1 < q.fill then
      q.slots[i] := q.slots[i + 1];
    endif;
  endfor;
  q.fill := q.fill - 1;
  undefine q.slots[q.fill];
end;

procedure clear_queue(var q: wire_t);
begin
  undefine q.slots;
  q.fill := 0;
end;

function count_in(q: wire_t; k: kind_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for i: index_t do
    if i < q.fill then
      if q.slots[i].kind = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- STOP

function held_count(): 0..AGENTS*ORT_ENTRIES;
var n: 0..AGENTS*ORT_ENTRIES;
begin
  n := 0;
  for t: tag_t do for a: agent_t do
    if held[t][a].valid then n := n + 1; endif;
  end; end;
  return n;
end;

function stale_left(): boolean;
begin
  for t: tag_t do for a: agent_t do
    if stale[t][a].valid then return true; endif;
  end; end;
  return false;
end;

procedure stop_takes_request(r: request_t);
begin
  assert stop_up "request while the link is down";
  assert held_count() < REQUEST_CREDITS "request sent without a request credit";
  assert !held[r.tag][r.agent].valid "tag reused while its request is held";
  held[r.tag][r.agent] := r;
end;

procedure stop_takes_response_credit();
begin
  assert stop_up "response credit while the link is down";
  assert response_credits + count_in(wire, RESPONSE) < RESPONSE_CREDITS
    "response credit beyond the block's buffer";
  response_credits := response_credits + 1;
end;

procedure stop_sees_link_down();
begin
  assert stop_up "link_up fell twice";
  stop_up := false;
  response_credits := 0;
  grants_owed := 0;
  clear_queue(waiting);
  -- Requests taken before the fall are still performed, and their responses discarded
  for t: tag_t do for a: agent_t do
    if held[t][a].valid then
      assert !stale[t][a].valid "stale request model too small";
      stale[t][a] := held[t][a];
      undefine held[t][a];
      held[t][a].valid := false;
    endif;
  end; end;
end;

procedure stop_sees_link_up();
begin
  assert !stop_up "link_up rose twice";
  stop_up := true;
  response_credits := 0;
  grants_owed := REQUEST_CREDITS;
end;

procedure write_word(w: word_t; v: value_t; writer: agent_t);
begin
  memory[w] := v;
  -- Every write clears every reservation on the word
  for a: agent_t do
    if reserved[a] & !(MONITOR_KEEPS_OWN_RESERVATION & a = writer) then
      if reserved_at[a] = w then
        reserved[a] := false;
        undefine reserved_at[a];
      endif;
    endif;
  endfor;
end;

procedure perform(r: request_t; var m: message_t);
var
  w: word_t;
  a: agent_t;
begin
  a := r.agent;
  w := r.word;
  undefine m;
  m.kind := RESPONSE;
  m.agent := a;
  m.tag := r.tag;
  m.opcode := r.opcode;
  m.word := w;
  m.old := memory[w];
  m.status := OK;
  switch r.opcode
  case STORE:
    write_word(w, r.operand, a);
  case FETCH_ADD:
    write_word(w, (memory[w] + r.operand) % VALUES, a);
  case SWAP:
    write_word(w, r.operand, a);
  case CAS:
    if memory[w] = r.compare then
      write_word(w, r.operand, a);
    else
      m.status := FAIL;
    endif;
  case LOAD_EXCL:
    reserved[a] := true;
    reserved_at[a] := w;
  case STORE_COND:
    m.status := FAIL;
    if reserved[a] then
      if reserved_at[a] = w then
        m.status := OK;
      endif;
    endif;
    reserved[a] := false;
    undefine reserved_at[a];
    if m.status = OK then
      write_word(w, r.operand, a);
    endif;
  endswitch;
  m.after := memory[w];
end;

-- BLOCK

function outstanding_to(a: agent_t; w: word_t): boolean;
begin
  for t: tag_t do
    if agents[a].ort[t].busy then
      if agents[a].ort[t].word = w then return true; endif;
    endif;
  endfor;
  return false;
end;

function free_tag_exists(a: agent_t): boolean;
begin
  for t: tag_t do
    if !agents[a].ort[t].busy then return true; endif;
  endfor;
  return false;
end;

function free_tag(a: agent_t): tag_t;
begin
  for t: tag_t do
    if !agents[a].ort[t].busy then return t; endif;
  endfor;
  error "no free tag";
end;

-- While an LL/SC pair is open the agent sends nothing else to the reserved word
function reserved_by_pair(a: agent_t; w: word_t): boolean;
begin
  if agents[a].pair = PAIR_IDLE then return false; endif;
  if RELEASE_WORD_AT_SC_ISSUE & agents[a].pair = PAIR_SC_ISSUED then return false; endif;
  return agents[a].reserved_word = w;
end;

function can_issue(a: agent_t): boolean;
begin
  return phase = RUN & block_up & request_credits > 0 & free_tag_exists(a);
end;

procedure issue(a: agent_t; op: opcode_t; w: word_t; operand: value_t; compare: value_t);
var
  r: request_t;
  t: tag_t;
begin
  t := free_tag(a);
  r.valid := true;
  r.agent := a;
  r.tag := t;
  r.opcode := op;
  r.word := w;
  r.operand := operand;
  r.compare := compare;
  request_credits := request_credits - 1;
  agents[a].ort[t].busy := true;
  agents[a].ort[t].opcode := op;
  agents[a].ort[t].word := w;
  agents[a].ort[t].operand := operand;
  agents[a].ort[t].compare := compare;
  stop_takes_request(r);
end;

procedure reset_agent(a: agent_t);
begin
  for t: tag_t do
    undefine agents[a].ort[t];
    agents[a].ort[t].busy := false;
  endfor;
  agents[a].pair := PAIR_IDLE;
  undefine agents[a].reserved_word;
  undefine agents[a].reserved_value;
  if resets_left < RESETS then
    agents[a].ops_left := OPS_AFTER_RESET;
  elsif a = 0 then
    agents[a].ops_left := OPS_FIRST_AGENT;
  else
    agents[a].ops_left := OPS_OTHER_AGENT;
  endif;
end;

procedure core_reset();
begin
  phase := RESET;
  if block_up then
    stop_sees_link_down();
  endif;
  block_up := false;
  request_credits := 0;
  for a: agent_t do
    reset_agent(a);
  endfor;
  for w: word_t do
    init_sent[w] := false;
    init_done[w] := false;
    sums[w] := 0;
  endfor;
end;

-- A fetch-add adds one, other writes carry the writer's own value
function written(a: agent_t): value_t;
begin
  return 2 + a;
end;

procedure complete(m: message_t);
var
  e: entry_t;
  a: agent_t;
  success: boolean;
  old: value_t;
  new: value_t;
begin
  a := m.agent;
  e := agents[a].ort[m.tag];
  assert e.busy "response names an empty ORT entry";
  assert e.opcode = m.opcode & e.word = m.word "response does not echo its request";
  undefine agents[a].ort[m.tag];
  agents[a].ort[m.tag].busy := false;
  stop_takes_response_credit();

  old := m.old;
  success := m.status = OK;
  switch e.opcode
  case STORE:
    assert phase = INIT & init_sent[e.word] "store response outside init";
    init_done[e.word] := true;
    success := false;
  case FETCH_ADD:
    assert m.status = OK "fetch-add failed";
    new := (m.old + e.operand) % VALUES;
  case SWAP:
    assert m.status = OK "swap failed";
    new := e.operand;
  case CAS:
    success := m.old = e.compare;
    assert success = (m.status = OK) "CAS status disagrees with the agent's own compare";
    new := e.operand;
  case LOAD_EXCL:
    assert agents[a].pair = PAIR_LL_ISSUED "LL response without an LL outstanding";
    assert m.status = OK "LL failed";
    agents[a].pair := PAIR_SC_READY;
    agents[a].reserved_value := m.old;
    success := false;
  case STORE_COND:
    assert agents[a].pair = PAIR_SC_ISSUED "SC response without an SC outstanding";
    agents[a].pair := PAIR_IDLE;
    undefine agents[a].reserved_word;
    if success then
      assert m.old = agents[a].reserved_value "successful SC returned another old value than its LL";
      old := agents[a].reserved_value;
    endif;
    undefine agents[a].reserved_value;
    new := e.operand;
  endswitch;

  -- CHECKER: every write adds new - old to its word
  if success then
    assert new = m.after "completion's new value is not the fabric's";
    sums[e.word] := (sums[e.word] + new + VALUES - old) % VALUES;
  endif;
end;

startstate "power-up"
begin
  clear_queue(wire);
  clear_queue(waiting);
  block_up := false;
  resets_left := RESETS;
  stop_up := false;
  core_reset();
  for t: tag_t do for a: agent_t do
    undefine held[t][a];
    held[t][a].valid := false;
    undefine stale[t][a];
    stale[t][a].valid := false;
  end; end;
  grants_owed := 0;
  response_credits := 0;
  for w: word_t do
    memory[w] := INIT_VALUE;
  endfor;
  for a: agent_t do
    reserved[a] := false;
    undefine reserved_at[a];
  endfor;
end;

-- BLOCK RULES

-- The link comes up only after every message the stop sent before it saw the fall has arrived.
-- The specification must give link_up a minimum low time that covers this.
rule "link up"
  phase = RESET & !block_up & (EARLY_LINK_UP | wire.fill = 0)
==>
begin
  block_up := true;
  stop_sees_link_up();
  for i := 1 to RESPONSE_CREDITS do
    stop_takes_response_credit();
  endfor;
  phase := INIT;
end;

rule "core reset"
  resets_left > 0 & phase != RESET
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

ruleset w: word_t do
  rule "init store"
    phase = INIT & block_up & request_credits > 0 & !init_sent[w] & free_tag_exists(0)
  ==>
  begin
    init_sent[w] := true;
    issue(0, STORE, w, INIT_VALUE, 0);
  end;
end;

rule "init done"
  phase = INIT & forall w: word_t do init_done[w] end
==>
begin
  phase := RUN;
end;

ruleset a: agent_t; w: word_t do
  rule "fetch-add"
    can_issue(a) & agents[a].ops_left > 0 & !reserved_by_pair(a, w)
  ==>
  begin
    agents[a].ops_left := agents[a].ops_left - 1;
    issue(a, FETCH_ADD, w, 1, 0);
  end;

  rule "swap"
    can_issue(a) & agents[a].ops_left > 0 & !reserved_by_pair(a, w)
  ==>
  begin
    agents[a].ops_left := agents[a].ops_left - 1;
    issue(a, SWAP, w, written(a), 0);
  end;

  -- CAS compares with the initial value, so it succeeds until another write reaches the word
  rule "CAS"
    can_issue(a) & agents[a].ops_left > 0 & !reserved_by_pair(a, w)
  ==>
  begin
    agents[a].ops_left := agents[a].ops_left - 1;
    issue(a, CAS, w, written(a), INIT_VALUE);
  end;

  rule "load-exclusive"
    can_issue(a) & agents[a].ops_left > 0 & agents[a].pair = PAIR_IDLE
    & (LL_WITH_OUTSTANDING | !outstanding_to(a, w))
  ==>
  begin
    agents[a].ops_left := agents[a].ops_left - 1;
    agents[a].pair := PAIR_LL_ISSUED;
    agents[a].reserved_word := w;
    issue(a, LOAD_EXCL, w, 0, 0);
  end;
end;

ruleset a: agent_t do
  rule "store-conditional"
    can_issue(a) & agents[a].pair = PAIR_SC_READY
  ==>
  begin
    agents[a].pair := PAIR_SC_ISSUED;
    issue(a, STORE_COND, agents[a].reserved_word, written(a), 0);
  end;
end;

rule "block takes a message"
  wire.fill > 0
==>
var m: message_t;
begin
  m := wire.slots[0];
  pop(wire);
  -- Nothing is taken while the link is down or the core is in reset
  if block_up then
    switch m.kind
    case RESPONSE:
      complete(m);
    case REQUEST_CREDIT:
      assert request_credits < REQUEST_CREDITS "request credit beyond the stop's buffer";
      request_credits := request_credits + 1;
    endswitch;
  endif;
end;

-- STOP RULES

-- The mesh may perform held requests in any order
ruleset t: tag_t; a: agent_t do
  rule "fabric performs a request"
    held[t][a].valid
  ==>
  var m: message_t;
  begin
    perform(held[t][a], m);
    undefine held[t][a];
    held[t][a].valid := false;
    push(waiting, m);
    grants_owed := grants_owed + 1;
  end;

  rule "fabric performs a stale request"
    stale[t][a].valid
  ==>
  var m: message_t;
  begin
    -- Its response is discarded
    perform(stale[t][a], m);
    undefine stale[t][a];
    stale[t][a].valid := false;
  end;
end;

-- Credits after the link rises wait until every request taken before the fall has been performed
rule "stop grants a request credit"
  stop_up & grants_owed > 0 & (GRANT_BEFORE_OLD_DONE | !stale_left())
==>
var m: message_t;
begin
  grants_owed := grants_owed - 1;
  undefine m;
  m.kind := REQUEST_CREDIT;
  push(wire, m);
end;

rule "stop sends a response"
  stop_up & response_credits > 0 & waiting.fill > 0
==>
begin
  response_credits := response_credits - 1;
  push(wire, waiting.slots[0]);
  pop(waiting);
end;

-- A finished run rests here, so that any other state without a move is a deadlock
rule "run finished"
  phase = RUN & wire.fill = 0 & waiting.fill = 0 & held_count() = 0
  & forall a: agent_t do agents[a].ops_left = 0 & agents[a].pair = PAIR_IDLE
    & forall t: tag_t do !agents[a].ort[t].busy end end
==>
begin
end;

-- INVARIANTS

-- DATA: once a run has settled, each word's sum is its value less the initial value
invariant "sums match memory when settled"
  (phase = RUN & held_count() = 0 & !stale_left() & wire.fill = 0 & waiting.fill = 0)
  -> forall w: word_t do sums[w] = (memory[w] + VALUES - INIT_VALUE) % VALUES end;

-- OWNERSHIP: the credits of each direction add up wherever they are, while the link is up
invariant "request credits conserved"
  (block_up & stop_up)
  -> request_credits + count_in(wire, REQUEST_CREDIT) + held_count() + grants_owed = REQUEST_CREDITS;

invariant "response credits conserved"
  (block_up & stop_up)
  -> response_credits + count_in(wire, RESPONSE) = RESPONSE_CREDITS;

invariant "ORT entries match the stop's requests"
  (block_up & stop_up)
  -> forall a: agent_t do forall t: tag_t do
       agents[a].ort[t].busy = (held[t][a].valid
         | exists i: index_t do
             (i < waiting.fill) & waiting.slots[i].agent = a & waiting.slots[i].tag = t end
         | exists i: index_t do
             (i < wire.fill) & wire.slots[i].kind = RESPONSE
             & wire.slots[i].agent = a & wire.slots[i].tag = t end)
     end end;
