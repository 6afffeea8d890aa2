const
  STREAMS: 2;
  BANKS: 1;
  WORDS: 2;
  ROWS: 2;
  QUEUE_DEPTH: 2;
  -- Registers from the stall point to the queue write: stage 2, port, checker ingress
  WIRE_STAGES: 3;

  -- Longest wait at the stall point, in cycles
  STALL_LIMIT: 5;

  -- Variants that must fail, set by run.sh
  BYPASS_ENABLED: true;
  EXTRA_CREDIT: 0;

type
  stream_t: 0..STREAMS-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  row_t: 0..ROWS-1;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  credit_t: 0..QUEUE_DEPTH+1;
  sum_t: 0..2;
  wait_t: 0..STREAMS;
  stall_wait_t: 0..STALL_LIMIT;
  choice_t: 0..2*WORDS;
  wire_t: 1..WIRE_STAGES;
  mark_t: enum { MARK_NONE, MARK_SENT, MARK_RETIRED };

  completion_t: record
    valid: boolean;
    word: word_t;
    marked: boolean;
  end;

  queue_t: record
    slots: array [slot_t] of completion_t;
    head: slot_t;
    tail: slot_t;
    count: count_t;
    wait: wait_t;
  end;

  b1_t: record
    valid: boolean;
    row: row_t;
    stream: stream_t;
    slot: slot_t;
  end;

  b2_t: record
    valid: boolean;
    row: row_t;
    select_bypass: boolean;
    word: word_t;
    marked: boolean;
    stream: stream_t;
  end;

  stream_state_t: record
    stall: completion_t;
    wire: array [wire_t] of completion_t;
    credits: array [bank_t] of credit_t;
    credit_pulse: array [bank_t] of boolean;
    stall_wait: stall_wait_t;
  end;

  bank_state_t: record
    queues: array [stream_t] of queue_t;
    last: stream_t;
    b1: b1_t;
    b2: b2_t;
    macro: array [row_t] of sum_t;
    read_data: sum_t;
    bypass: sum_t;
  end;

var
  streams: array [stream_t] of stream_state_t;
  banks: array [bank_t] of bank_state_t;
  mark: mark_t;
  mark_word: word_t;

function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function row_of(w: word_t): row_t;
begin
  return w / BANKS;
end;

-- A run sends one marked completion with delta 1 and every other with delta 0. A lost or
-- repeated completion changes some row for some choice of the marked one, so this checks sums
-- for all deltas.
function expected_sum(w: word_t): sum_t;
begin
  if mark != MARK_RETIRED then return 0; endif;
  return (mark_word = w) ? 1 : 0;
end;

function advancing(s: stream_t): boolean;
begin
  return streams[s].stall.valid & streams[s].credits[bank_of(streams[s].stall.word)] > 0;
end;

function accepting(s: stream_t): boolean;
begin
  return !streams[s].stall.valid | advancing(s);
end;

procedure clear_completion(var c: completion_t);
begin
  undefine c;
  c.valid := false;
end;

function in_flight(s: stream_t; b: bank_t): 0..WIRE_STAGES;
var n: 0..WIRE_STAGES;
begin
  n := 0;
  for i: wire_t do
    if streams[s].wire[i].valid & bank_of(streams[s].wire[i].word) = b then n := n + 1; endif;
  endfor;
  return n;
end;

function empty(): boolean;
begin
  for s: stream_t do
    if streams[s].stall.valid then return false; endif;
    for i: wire_t do
      if streams[s].wire[i].valid then return false; endif;
    endfor;
    for b: bank_t do
      if streams[s].credit_pulse[b] then return false; endif;
    endfor;
  endfor;
  for b: bank_t do
    if banks[b].b1.valid | banks[b].b2.valid then return false; endif;
    for s: stream_t do
      if banks[b].queues[s].count > 0 then return false; endif;
    endfor;
  endfor;
  return true;
end;

-- ONE CLOCK EDGE
-- Every register takes its next value from the state before the edge.
procedure clock(choice: array [stream_t] of choice_t);
var
  old_streams: array [stream_t] of stream_state_t;
  old_banks: array [bank_t] of bank_state_t;
  grant_valid: boolean;
  grant: stream_t;
  candidate: stream_t;
  base: sum_t;
  sum_new: sum_t;
  bank: bank_t;
  word: word_t;
  entry: completion_t;
  popped: array [bank_t] of array [stream_t] of boolean;
  advance: array [stream_t] of boolean;
  accept: array [stream_t] of boolean;
begin
  old_streams := streams;
  old_banks := banks;
  for s: stream_t do
    advance[s] := advancing(s);
    accept[s] := accepting(s);
  endfor;

  for b: bank_t do
    -- B2: read data or bypass, add, write the macro
    undefine banks[b].bypass;
    if old_banks[b].b2.valid then
      if old_banks[b].b2.select_bypass then
        base := old_banks[b].bypass;
      else
        base := old_banks[b].read_data;
      endif;
      assert base = expected_sum(old_banks[b].b2.word) "bank adds to a stale sum";
      sum_new := base;
      if old_banks[b].b2.marked then
        sum_new := base + 1;
        mark := MARK_RETIRED;
      endif;
      banks[b].macro[old_banks[b].b2.row] := sum_new;
      banks[b].bypass := sum_new;
    endif;

    -- B1: macro read at this edge sees only writes of earlier edges
    undefine banks[b].read_data;
    if old_banks[b].b1.valid then
      banks[b].read_data := old_banks[b].macro[old_banks[b].b1.row];
    endif;

    -- B1 TO B2 with the slot read a cycle after its pop
    undefine banks[b].b2;
    banks[b].b2.valid := false;
    if old_banks[b].b1.valid then
      entry := old_banks[b].queues[old_banks[b].b1.stream].slots[old_banks[b].b1.slot];
      assert entry.valid "granted slot read after it was emptied";
      assert bank_of(entry.word) = b & row_of(entry.word) = old_banks[b].b1.row
        "granted slot overwritten before its read";
      banks[b].b2.valid := true;
      banks[b].b2.row := old_banks[b].b1.row;
      banks[b].b2.word := entry.word;
      banks[b].b2.marked := entry.marked;
      banks[b].b2.stream := old_banks[b].b1.stream;
      banks[b].b2.select_bypass := BYPASS_ENABLED & old_banks[b].b2.valid
                                   & old_banks[b].b2.row = old_banks[b].b1.row;
      undefine banks[b].queues[old_banks[b].b1.stream].slots[old_banks[b].b1.slot];
      banks[b].queues[old_banks[b].b1.stream].slots[old_banks[b].b1.slot].valid := false;
    endif;

    -- ARBITRATION: round-robin from the stream after the last grant
    grant_valid := false;
    undefine grant;
    for k := 1 to STREAMS do
      candidate := (old_banks[b].last + k) % STREAMS;
      if !grant_valid & old_banks[b].queues[candidate].count > 0 then
        grant_valid := true;
        grant := candidate;
      endif;
    endfor;

    undefine banks[b].b1;
    banks[b].b1.valid := false;
    for s: stream_t do
      popped[b][s] := grant_valid & grant = s;
      if old_banks[b].queues[s].count > 0 & !popped[b][s] then
        assert old_banks[b].queues[s].wait < STREAMS - 1 "queue head passed over by round-robin";
        banks[b].queues[s].wait := old_banks[b].queues[s].wait + 1;
      else
        banks[b].queues[s].wait := 0;
      endif;
    endfor;
    if grant_valid then
      banks[b].last := grant;
      banks[b].b1.valid := true;
      banks[b].b1.stream := grant;
      banks[b].b1.slot := old_banks[b].queues[grant].head;
      banks[b].b1.row := row_of(old_banks[b].queues[grant].slots[old_banks[b].queues[grant].head].word);
      banks[b].queues[grant].head := (old_banks[b].queues[grant].head + 1) % QUEUE_DEPTH;
      banks[b].queues[grant].count := old_banks[b].queues[grant].count - 1;
    endif;
  endfor;

  for s: stream_t do
    -- QUEUE WRITE from the ingress register
    if old_streams[s].wire[WIRE_STAGES].valid then
      bank := bank_of(old_streams[s].wire[WIRE_STAGES].word);
      assert old_banks[bank].queues[s].count < QUEUE_DEPTH "push into a full queue";
      banks[bank].queues[s].slots[old_banks[bank].queues[s].tail] := old_streams[s].wire[WIRE_STAGES];
      banks[bank].queues[s].tail := (old_banks[bank].queues[s].tail + 1) % QUEUE_DEPTH;
      banks[bank].queues[s].count := banks[bank].queues[s].count + 1;
    endif;

    -- CREDITS: the pop's pulse is registered in the checker, the counter adds it at the next edge
    for b: bank_t do
      streams[s].credit_pulse[b] := popped[b][s];
      if old_streams[s].credit_pulse[b] then
        assert old_streams[s].credits[b] < QUEUE_DEPTH + EXTRA_CREDIT "credit counter overflow";
        streams[s].credits[b] := streams[s].credits[b] + 1;
      endif;
    endfor;

    -- STREAM REGISTERS
    for i: wire_t do
      if i > 1 then
        streams[s].wire[i] := old_streams[s].wire[i - 1];
      endif;
    endfor;
    clear_completion(streams[s].wire[1]);
    if advance[s] then
      bank := bank_of(old_streams[s].stall.word);
      streams[s].credits[bank] := streams[s].credits[bank] - 1;
      streams[s].wire[1] := old_streams[s].stall;
    endif;

    -- STALL POINT: holds while its bank has no credit, else takes the next response
    -- A bounded wait here is the deadlock check, because the clock rule is always enabled.
    if old_streams[s].stall.valid & !advance[s] then
      assert old_streams[s].stall_wait < STALL_LIMIT "completion stalled too long";
      streams[s].stall_wait := old_streams[s].stall_wait + 1;
    else
      streams[s].stall_wait := 0;
    endif;
    if accept[s] then
      clear_completion(streams[s].stall);
      if choice[s] < 2 * WORDS then
        word := choice[s] % WORDS;
        bank := bank_of(word);
        streams[s].stall.valid := true;
        streams[s].stall.word := word;
        streams[s].stall.marked := choice[s] >= WORDS;
        if choice[s] >= WORDS then
          mark := MARK_SENT;
          mark_word := word;
        endif;
      endif;
    endif;
  endfor;
end;

startstate "reset"
begin
  for s: stream_t do
    clear_completion(streams[s].stall);
    for i: wire_t do
      clear_completion(streams[s].wire[i]);
    endfor;
    streams[s].stall_wait := 0;
    for b: bank_t do
      streams[s].credits[b] := QUEUE_DEPTH + EXTRA_CREDIT;
      streams[s].credit_pulse[b] := false;
    endfor;
  endfor;
  for b: bank_t do
    for s: stream_t do
      for i: slot_t do
        clear_completion(banks[b].queues[s].slots[i]);
      endfor;
      banks[b].queues[s].head := 0;
      banks[b].queues[s].tail := 0;
      banks[b].queues[s].count := 0;
      banks[b].queues[s].wait := 0;
    endfor;
    banks[b].last := STREAMS - 1;
    undefine banks[b].b1;
    banks[b].b1.valid := false;
    undefine banks[b].b2;
    banks[b].b2.valid := false;
    for r: row_t do
      banks[b].macro[r] := 0;
    endfor;
    undefine banks[b].read_data;
    undefine banks[b].bypass;
  endfor;
  mark := MARK_NONE;
  undefine mark_word;
end;

-- ENVIRONMENT
-- Each stream may offer one completion a cycle, only when its stall point can take it. Choices
-- below WORDS are plain completions, the next WORDS the one marked completion of the run.
-- Streams and rows are symmetric, so only stream 0 marks, and only on word 0.
function offer_allowed(s: stream_t; c: choice_t): boolean;
begin
  if c = 2 * WORDS then return true; endif;
  if !accepting(s) then return false; endif;
  if c >= WORDS then return s = 0 & c = WORDS & mark = MARK_NONE; endif;
  return true;
end;

ruleset first: choice_t; second: choice_t do
  rule "clock"
    offer_allowed(0, first) & offer_allowed(1, second)
  ==>
  var choice: array [stream_t] of choice_t;
  begin
    choice[0] := first;
    choice[1] := second;
    clock(choice);
  end;
end;

-- OWNERSHIP: credits, completions in flight, queue entries and pulses add up to the depth
invariant "credits conserved"
  forall s: stream_t do forall b: bank_t do
    streams[s].credits[b] + in_flight(s, b) + banks[b].queues[s].count
      + (streams[s].credit_pulse[b] ? 1 : 0) = QUEUE_DEPTH + EXTRA_CREDIT
  end end;

-- DATA: once everything has drained, each row holds exactly the marked completion's contribution
invariant "sums complete when empty"
  empty() -> forall w: word_t do
    banks[bank_of(w)].macro[row_of(w)] = expected_sum(w)
  end;


