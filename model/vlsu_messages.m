-- A load request enters its bank queue in the step that issues it, because
-- load requests never wait on the way and every later store takes a longer
-- path. The pipeline model checks that timing. Operations have one group, so
-- element e goes to lane e, and word w lies in bank w mod 2.

const
  SLICES: 2;
  WORDS: 3;
  IDS: 2;
  OPS: 3;
  SKEW_CREDITS: 2;
  TAGS: 4;
  BANK_CREDITS: 2;
  COMMAND_CREDITS: 1;
  STORE_BUFFER_DEPTH: 2;
  LANDING_DEPTH: 1;
  RESPONSE_DEPTH: 1;
  RING_DEPTH: 2;
  STATUS_DEPTH: 6;

  -- faulty rule under test, 0 for the specified rules
  --   1 a store enters the hazard table only when its first element issues
  --   2 store acknowledges carry no operation id
  --   3 the next group starts while the current one still waits for a slot
  --   4 a reused operation id does not wait for the earlier operation
  --   5 the core reset ends while the L2 still owes read responses
  FAULT: 0;

type
  slice_t: 0..SLICES-1;
  element_t: 0..SLICES-1;
  word_t: 0..WORDS-1;
  id_t: 0..IDS-1;
  op_t: 0..OPS-1;
  op_count_t: 0..OPS;
  count_t: 0..SLICES;
  value_t: 0..OPS;
  tag_t: 0..TAGS-1;
  entry_t: 0..SKEW_CREDITS-1;
  lane_count_t: 0..OPS;
  kind_t: enum { LOAD, STORE };
  mask_t: array [element_t] of boolean;

  operation_t: record
    kind: kind_t;
    id: id_t;
    count: count_t;
    word: array [element_t] of word_t;
  end;

  element_ref_t: record
    op: op_t;
    element: element_t;
  end;

  bank_entry_t: record
    write: boolean;
    word: word_t;
    lane: slice_t;
    tag: tag_t;
    id: id_t;
    value: value_t;
    ref: element_ref_t;
  end;

  response_t: record
    lane: slice_t;
    tag: tag_t;
    id: id_t;
    ref: element_ref_t;
    arrived: boolean;
    value: value_t;
  end;

  ring_message_t: record
    kind: kind_t;
    bounce: boolean;
    id: id_t;
    tag: tag_t;
    word: word_t;
    value: value_t;
    ref: element_ref_t;
  end;

  lane_element_t: record
    tag: tag_t;
    id: id_t;
    value: value_t;
    ref: element_ref_t;
  end;

  command_t: record
    word: word_t;
    bank: slice_t;
    id: id_t;
    ref: element_ref_t;
  end;

  store_element_t: record
    value: value_t;
    ref: element_ref_t;
  end;

  status_t: record
    loaded: boolean;
    loaded_id: id_t;
    loaded_ref: element_ref_t;
    stored: boolean;
    bank_credit: boolean;
    command_credit: boolean;
    ack: boolean;
    ack_id: id_t;
    ack_ref: element_ref_t;
  end;

  program_t: array [op_t] of operation_t;

var
  -- program
  program: program_t;
  total_ops: op_count_t;
  reset_point: op_count_t;
  epoch_start: op_count_t;
  epoch_end: op_count_t;
  reset_allowed: boolean;
  reset_fired: boolean;
  in_reset: boolean;
  complete: array [op_t] of boolean;
  reference: array [word_t] of value_t;
  expected: array [op_t] of array [element_t] of value_t;

  -- spine
  next_op: op_count_t;
  hazard_valid: boolean;
  hazard_op: op_t;
  hazard_clear: boolean;
  issue_valid: boolean;
  issue_op: op_t;
  issued: mask_t;
  trailing_valid: boolean;
  trailing_op: op_t;
  trailing_issued: mask_t;
  table: array [id_t] of record valid: boolean; op: op_t; end;
  completion: array [id_t] of record busy: boolean; op: op_t; remaining: count_t; end;
  skew_credit: array [slice_t] of 0..SKEW_CREDITS;
  bank_credit: array [slice_t] of 0..BANK_CREDITS;
  command_credit: array [slice_t] of 0..COMMAND_CREDITS;
  store_data: array [slice_t] of 0..STORE_BUFFER_DEPTH;
  issue_tag: array [slice_t] of tag_t;

  -- slices
  memory: array [word_t] of value_t;
  bank_queue: array [slice_t] of record count: 0..BANK_CREDITS; entry: array [0..BANK_CREDITS-1] of bank_entry_t; end;
  responses: array [slice_t] of record count: 0..RESPONSE_DEPTH; entry: array [0..RESPONSE_DEPTH-1] of response_t; end;
  l2: array [slice_t] of record count: 0..RESPONSE_DEPTH; value: array [0..RESPONSE_DEPTH-1] of value_t; end;
  ring: array [slice_t] of record count: 0..RING_DEPTH; message: array [0..RING_DEPTH-1] of ring_message_t; end;
  bounced: array [slice_t] of record count: 0..SKEW_CREDITS; message: array [entry_t] of ring_message_t; end;
  landing: array [slice_t] of record count: 0..LANDING_DEPTH; entry: array [0..LANDING_DEPTH-1] of lane_element_t; end;
  group: array [slice_t] of array [entry_t] of record arrived: boolean; element: lane_element_t; end;
  next_tag: array [slice_t] of tag_t;
  delivered: array [slice_t] of lane_count_t;
  offered: array [slice_t] of lane_count_t;
  store_buffer: array [slice_t] of record count: 0..STORE_BUFFER_DEPTH; entry: array [0..STORE_BUFFER_DEPTH-1] of store_element_t; end;
  commands: array [slice_t] of record count: 0..COMMAND_CREDITS; entry: array [0..COMMAND_CREDITS-1] of command_t; end;
  status: array [slice_t] of record count: 0..STATUS_DEPTH; entry: array [0..STATUS_DEPTH-1] of status_t; end;

-- addressing

function bank_of(w: word_t): slice_t;
begin
  return w % SLICES;
end;

function overlaps(a: op_t; b: op_t): boolean;
begin
  for i: element_t do
    for j: element_t do
      if i < program[a].count & j < program[b].count & program[a].word[i] = program[b].word[j] then
        return true;
      endif;
    end;
  end;
  return false;
end;

function lane_elements(l: slice_t; k: kind_t): lane_count_t;
var n: lane_count_t;
begin
  n := 0;
  for o: op_t do
    if o >= epoch_start & o < epoch_end & program[o].kind = k & program[o].count > l then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- n-th element of lane l of this kind in sequence order
function lane_element(l: slice_t; k: kind_t; n: lane_count_t): element_ref_t;
var r: element_ref_t; seen: lane_count_t;
begin
  seen := 0;
  for o: op_t do
    if o >= epoch_start & o < epoch_end & program[o].kind = k & program[o].count > l then
      if seen = n then
        r.op := o;
        r.element := l;
        return r;
      endif;
      seen := seen + 1;
    endif;
  end;
  error "lane element beyond the program";
  return r;
end;

function epoch_complete(): boolean;
begin
  if epoch_end != total_ops | in_reset then
    return false;
  endif;
  for o: op_t do
    if o >= epoch_start & o < epoch_end & !complete[o] then
      return false;
    endif;
  end;
  return true;
end;

-- status words

procedure send_status(s: slice_t; word: status_t);
begin
  assert status[s].count < STATUS_DEPTH "status queue of the model too short";
  status[s].entry[status[s].count] := word;
  status[s].count := status[s].count + 1;
end;

function idle_status(): status_t;
var word: status_t;
begin
  undefine word;
  word.loaded := false;
  word.stored := false;
  word.bank_credit := false;
  word.command_credit := false;
  word.ack := false;
  return word;
end;

-- store data written into a bank queue counts as taken by the bank
procedure queue_store(b: slice_t; request: bank_entry_t);
var word: status_t;
begin
  assert bank_queue[b].count < BANK_CREDITS "store data beyond the bank credit";
  bank_queue[b].entry[bank_queue[b].count] := request;
  bank_queue[b].count := bank_queue[b].count + 1;
  word := idle_status();
  word.ack := true;
  if FAULT != 2 then
    word.ack_id := request.id;
  endif;
  word.ack_ref := request.ref;
  send_status(b, word);
end;

-- completion at the spine

procedure count_completion(id: id_t; ref: element_ref_t);
begin
  assert completion[id].busy "completion event for an idle operation id";
  assert completion[id].op = ref.op "event of one operation counted against another of the same id";
  completion[id].remaining := completion[id].remaining - 1;
  if completion[id].remaining = 0 then
    complete[ref.op] := true;
    if program[ref.op].kind = STORE then
      table[id].valid := false;
      undefine table[id].op;
    endif;
    completion[id].busy := false;
    undefine completion[id].op;
    undefine completion[id].remaining;
  endif;
end;

-- acknowledges without an id go to the oldest store in flight
procedure count_anonymous_ack();
var found: boolean; oldest: id_t;
begin
  found := false;
  for i: id_t do
    if completion[i].busy & program[completion[i].op].kind = STORE then
      if !found | completion[i].op < completion[oldest].op then
        oldest := i;
        found := true;
      endif;
    endif;
  end;
  assert found "acknowledge with no store in flight";
  completion[oldest].remaining := completion[oldest].remaining - 1;
  if completion[oldest].remaining = 0 then
    complete[completion[oldest].op] := true;
    table[oldest].valid := false;
    undefine table[oldest].op;
    completion[oldest].busy := false;
    undefine completion[oldest].op;
    undefine completion[oldest].remaining;
  endif;
end;

-- issue

function slot_free(o: op_t; done: mask_t; e: element_t): boolean;
begin
  for f: element_t do
    if f < e & !done[f] then
      if program[o].kind = LOAD & bank_of(program[o].word[f]) = bank_of(program[o].word[e]) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function credits_held(o: op_t; e: element_t): boolean;
var b: slice_t;
begin
  b := bank_of(program[o].word[e]);
  if program[o].kind = LOAD then
    return skew_credit[e] > 0 & bank_credit[b] > 0;
  else
    return bank_credit[b] > 0 & command_credit[e] > 0 & store_data[e] > 0;
  endif;
end;

procedure issue_element(o: op_t; e: element_t);
var b: slice_t; request: bank_entry_t; command: command_t;
begin
  b := bank_of(program[o].word[e]);
  bank_credit[b] := bank_credit[b] - 1;
  if program[o].kind = LOAD then
    skew_credit[e] := skew_credit[e] - 1;
    undefine request;
    request.write := false;
    request.word := program[o].word[e];
    request.lane := e;
    request.tag := issue_tag[e];
    request.id := program[o].id;
    request.ref.op := o;
    request.ref.element := e;
    issue_tag[e] := (issue_tag[e] + 1) % TAGS;
    assert bank_queue[b].count < BANK_CREDITS "load request beyond the bank credit";
    bank_queue[b].entry[bank_queue[b].count] := request;
    bank_queue[b].count := bank_queue[b].count + 1;
  else
    command_credit[e] := command_credit[e] - 1;
    store_data[e] := store_data[e] - 1;
    command.word := program[o].word[e];
    command.bank := b;
    command.id := program[o].id;
    command.ref.op := o;
    command.ref.element := e;
    assert commands[e].count < COMMAND_CREDITS "store command beyond the command credit";
    commands[e].entry[commands[e].count] := command;
    commands[e].count := commands[e].count + 1;
    if FAULT = 1 & !table[program[o].id].valid then
      table[program[o].id].valid := true;
      table[program[o].id].op := o;
    endif;
  endif;
end;

function all_issued(o: op_t; done: mask_t): boolean;
begin
  for e: element_t do
    if e < program[o].count & !done[e] then
      return false;
    endif;
  end;
  return true;
end;

-- reset of the core domain

procedure clear_unit();
begin
  hazard_valid := false;
  undefine hazard_op;
  undefine hazard_clear;
  issue_valid := false;
  undefine issue_op;
  undefine issued;
  trailing_valid := false;
  undefine trailing_op;
  undefine trailing_issued;
  for i: id_t do
    table[i].valid := false;
    undefine table[i].op;
    completion[i].busy := false;
    undefine completion[i].op;
    undefine completion[i].remaining;
  end;
  for s: slice_t do
    skew_credit[s] := SKEW_CREDITS;
    bank_credit[s] := BANK_CREDITS;
    command_credit[s] := COMMAND_CREDITS;
    store_data[s] := 0;
    issue_tag[s] := 0;
    next_tag[s] := 0;
    delivered[s] := 0;
    offered[s] := 0;
    bank_queue[s].count := 0;
    undefine bank_queue[s].entry;
    responses[s].count := 0;
    undefine responses[s].entry;
    ring[s].count := 0;
    undefine ring[s].message;
    bounced[s].count := 0;
    undefine bounced[s].message;
    landing[s].count := 0;
    undefine landing[s].entry;
    for i: entry_t do
      group[s][i].arrived := false;
      undefine group[s][i].element;
    end;
    store_buffer[s].count := 0;
    undefine store_buffer[s].entry;
    commands[s].count := 0;
    undefine commands[s].entry;
    status[s].count := 0;
    undefine status[s].entry;
  end;
end;

procedure start(p: program_t; n: op_count_t; split: op_count_t);
begin
  undefine program;
  program := p;
  total_ops := n;
  reset_point := split;
  reset_allowed := split < n;
  reset_fired := false;
  in_reset := false;
  epoch_start := 0;
  epoch_end := split;
  next_op := 0;
  for o: op_t do
    complete[o] := false;
  end;
  undefine expected;
  for w: word_t do
    memory[w] := 0;
    reference[w] := 0;
  end;
  for s: slice_t do
    l2[s].count := 0;
    undefine l2[s].value;
  end;
  clear_unit();
end;

function operation(k: kind_t; id: id_t; n: count_t; w0: word_t; w1: word_t): operation_t;
var o: operation_t;
begin
  undefine o;
  o.kind := k;
  o.id := id;
  o.count := n;
  o.word[0] := w0;
  if n > 1 then
    o.word[1] := w1;
  endif;
  return o;
end;

-- directed cases

ruleset scenario: 0..5 do
  startstate "directed case"
  var p: program_t; n: op_count_t; split: op_count_t;
  begin
    undefine p;
    split := 3;
    n := 3;
    switch scenario
    case 0:
      -- load of word 1, store of word 1 waiting for lane data, load of word 1
      p[0] := operation(LOAD, 0, 2, 0, 1);
      p[1] := operation(STORE, 1, 2, 2, 1);
      p[2] := operation(LOAD, 0, 2, 2, 1);
    case 1:
      -- disjoint stores towards bank 0 on paths of different length, then a load
      p[0] := operation(STORE, 0, 2, 1, 2);
      p[1] := operation(STORE, 1, 1, 0, 0);
      p[2] := operation(LOAD, 0, 2, 2, 2);
    case 2:
      -- load whose elements meet on bank 0, store on the last word
      p[0] := operation(LOAD, 0, 2, 0, 2);
      p[1] := operation(STORE, 1, 2, 2, 1);
      p[2] := operation(LOAD, 0, 2, 2, 0);
    case 3:
      -- operation id 0 reused while its store still waits for acknowledges
      p[0] := operation(STORE, 0, 2, 1, 0);
      p[1] := operation(LOAD, 1, 1, 2, 0);
      p[2] := operation(LOAD, 0, 2, 0, 1);
    case 4:
      -- core reset while reads are outstanding, then a load after it
      p[0] := operation(STORE, 0, 1, 1, 0);
      p[1] := operation(LOAD, 1, 2, 0, 2);
      p[2] := operation(LOAD, 0, 2, 1, 0);
      split := 2;
    case 5:
      -- store, load of the same words from the other lanes, store over them
      p[0] := operation(STORE, 0, 2, 0, 1);
      p[1] := operation(LOAD, 1, 2, 1, 0);
      p[2] := operation(STORE, 0, 2, 1, 2);
    endswitch;
    start(p, n, split);
  end;
end;

-- every pair of operations of one group

ruleset k0: kind_t; n0: 1..2; a0: word_t; b0: word_t; k1: kind_t; n1: 1..2; a1: word_t; b1: word_t do
  startstate "two operations"
  var p: program_t;
  begin
    undefine p;
    p[0] := operation(k0, 0, n0, a0, b0);
    p[1] := operation(k1, 1, n1, a1, b1);
    start(p, 2, 2);
  end;
end;

-- sequencer and operation queue

rule "operation leaves the queue"
  !in_reset & next_op < epoch_end & !hazard_valid
  & (!completion[program[next_op].id].busy | FAULT = 4)
==>
var o: op_t; id: id_t;
begin
  o := next_op;
  id := program[o].id;
  hazard_valid := true;
  hazard_op := o;
  hazard_clear := false;
  completion[id].busy := true;
  completion[id].op := o;
  completion[id].remaining := program[o].count;
  for e: element_t do
    if e < program[o].count then
      if program[o].kind = LOAD then
        expected[o][e] := reference[program[o].word[e]];
      endif;
    endif;
  end;
  if program[o].kind = STORE then
    for e: element_t do
      if e < program[o].count then
        reference[program[o].word[e]] := o + 1;
      endif;
    end;
  endif;
  next_op := next_op + 1;
end;

-- hazard stage

rule "hazard check passes"
  hazard_valid & !hazard_clear
  & !exists i: id_t do table[i].valid & overlaps(table[i].op, hazard_op) end
==>
begin
  hazard_clear := true;
end;

rule "operation enters issue"
  hazard_valid & hazard_clear & !issue_valid
==>
var o: op_t;
begin
  o := hazard_op;
  issue_valid := true;
  issue_op := o;
  for e: element_t do
    issued[e] := e >= program[o].count;
  end;
  if program[o].kind = STORE & FAULT != 1 then
    table[program[o].id].valid := true;
    table[program[o].id].op := o;
  endif;
  hazard_valid := false;
  undefine hazard_op;
  undefine hazard_clear;
end;

-- group issue

ruleset e: element_t do
  rule "element issues"
    !in_reset & issue_valid & !issued[e]
    & slot_free(issue_op, issued, e) & credits_held(issue_op, e)
    & (FAULT = 3 | !trailing_valid)
  ==>
  begin
    issue_element(issue_op, e);
    issued[e] := true;
    if all_issued(issue_op, issued) then
      issue_valid := false;
      undefine issue_op;
      undefine issued;
    endif;
  end;

  rule "trailing element issues"
    !in_reset & trailing_valid & !trailing_issued[e]
    & slot_free(trailing_op, trailing_issued, e) & credits_held(trailing_op, e)
  ==>
  begin
    issue_element(trailing_op, e);
    trailing_issued[e] := true;
    if all_issued(trailing_op, trailing_issued) then
      trailing_valid := false;
      undefine trailing_op;
      undefine trailing_issued;
    endif;
  end;
end;

rule "next group starts before the current one has left"
  FAULT = 3 & issue_valid & !trailing_valid
  & exists e: element_t do issued[e] & e < program[issue_op].count end
==>
begin
  trailing_valid := true;
  trailing_op := issue_op;
  trailing_issued := issued;
  issue_valid := false;
  undefine issue_op;
  undefine issued;
end;

-- status into the spine

ruleset s: slice_t do
  rule "status reaches the spine"
    !in_reset & status[s].count > 0
  ==>
  var word: status_t;
  begin
    word := status[s].entry[0];
    for i: 0..STATUS_DEPTH-1 do
      if i + 1 < status[s].count then
        status[s].entry[i] := status[s].entry[i + 1];
      endif;
    end;
    status[s].count := status[s].count - 1;
    undefine status[s].entry[status[s].count];

    if word.loaded then
      assert skew_credit[s] < SKEW_CREDITS "skew-buffer credit returned twice";
      skew_credit[s] := skew_credit[s] + 1;
      count_completion(word.loaded_id, word.loaded_ref);
    endif;
    if word.stored then
      assert store_data[s] < STORE_BUFFER_DEPTH "store data count beyond the store buffer";
      store_data[s] := store_data[s] + 1;
    endif;
    if word.bank_credit then
      assert bank_credit[s] < BANK_CREDITS "bank credit returned twice";
      bank_credit[s] := bank_credit[s] + 1;
    endif;
    if word.command_credit then
      assert command_credit[s] < COMMAND_CREDITS "command credit returned twice";
      command_credit[s] := command_credit[s] + 1;
    endif;
    if word.ack then
      if FAULT = 2 then
        count_anonymous_ack();
      else
        count_completion(word.ack_id, word.ack_ref);
      endif;
    endif;
  end;
end;

-- bank port

function oldest_read(b: slice_t): 0..BANK_CREDITS;
begin
  for i: 0..BANK_CREDITS-1 do
    if i < bank_queue[b].count then
      if !bank_queue[b].entry[i].write then
        return i;
      endif;
    endif;
  end;
  return BANK_CREDITS;
end;

function read_ready(b: slice_t): boolean;
var first: 0..BANK_CREDITS;
begin
  first := oldest_read(b);
  if first = BANK_CREDITS then
    return false;
  endif;
  for i: 0..BANK_CREDITS-1 do
    if i < first then
      if bank_queue[b].entry[i].write & bank_queue[b].entry[i].word = bank_queue[b].entry[first].word then
        return false;
      endif;
    endif;
  end;
  return true;
end;

ruleset b: slice_t do
  -- each kind leaves in its own order; the oldest request may pass older store
  -- data unless that data is for its word, and store data may go at any time
  -- unless a request was written before it
  rule "bank takes a write"
    !in_reset & exists i: 0..BANK_CREDITS-1 do
      i < bank_queue[b].count & i < oldest_read(b) & bank_queue[b].entry[i].write
    end
  ==>
  var request: bank_entry_t; word: status_t; first: 0..BANK_CREDITS;
  begin
    first := BANK_CREDITS;
    for i: 0..BANK_CREDITS-1 do
      if first = BANK_CREDITS & i < bank_queue[b].count then
        if bank_queue[b].entry[i].write then
          first := i;
        endif;
      endif;
    end;
    request := bank_queue[b].entry[first];
    assert memory[request.word] <= request.value "write after write order broken at the bank";
    memory[request.word] := request.value;

    word := idle_status();
    word.bank_credit := true;
    send_status(b, word);

    for i: 0..BANK_CREDITS-1 do
      if i >= first & i + 1 < bank_queue[b].count then
        bank_queue[b].entry[i] := bank_queue[b].entry[i + 1];
      endif;
    end;
    bank_queue[b].count := bank_queue[b].count - 1;
    undefine bank_queue[b].entry[bank_queue[b].count];
  end;

  rule "bank takes a read"
    !in_reset & read_ready(b) & responses[b].count < RESPONSE_DEPTH
  ==>
  var request: bank_entry_t; word: status_t; pending: response_t; first: 0..BANK_CREDITS;
  begin
    first := oldest_read(b);
    request := bank_queue[b].entry[first];
    pending.lane := request.lane;
    pending.tag := request.tag;
    pending.id := request.id;
    pending.ref := request.ref;
    pending.arrived := false;
    undefine pending.value;
    responses[b].entry[responses[b].count] := pending;
    responses[b].count := responses[b].count + 1;
    assert l2[b].count < RESPONSE_DEPTH "bank holds more reads than the response buffer";
    l2[b].value[l2[b].count] := memory[request.word];
    l2[b].count := l2[b].count + 1;

    word := idle_status();
    word.bank_credit := true;
    send_status(b, word);

    for i: 0..BANK_CREDITS-1 do
      if i >= first & i + 1 < bank_queue[b].count then
        bank_queue[b].entry[i] := bank_queue[b].entry[i + 1];
      endif;
    end;
    bank_queue[b].count := bank_queue[b].count - 1;
    undefine bank_queue[b].entry[bank_queue[b].count];
  end;

  rule "bank returns read data"
    l2[b].count > 0
  ==>
  var value: value_t; placed: boolean;
  begin
    value := l2[b].value[0];
    for i: 0..RESPONSE_DEPTH-1 do
      if i + 1 < l2[b].count then
        l2[b].value[i] := l2[b].value[i + 1];
      endif;
    end;
    l2[b].count := l2[b].count - 1;
    undefine l2[b].value[l2[b].count];

    if !in_reset then
      placed := false;
      for i: 0..RESPONSE_DEPTH-1 do
        if !placed & i < responses[b].count then
          if !responses[b].entry[i].arrived then
            responses[b].entry[i].arrived := true;
            responses[b].entry[i].value := value;
            placed := true;
          endif;
        endif;
      end;
      assert placed "read response with no read outstanding";
    endif;
  end;

  rule "read data leaves the bank slice"
    !in_reset & responses[b].count > 0 & responses[b].entry[0].arrived
    & (responses[b].entry[0].lane = b -> landing[b].count < LANDING_DEPTH)
    & (responses[b].entry[0].lane != b -> ring[responses[b].entry[0].lane].count < RING_DEPTH)
  ==>
  var pending: response_t; element: lane_element_t; message: ring_message_t;
  begin
    pending := responses[b].entry[0];
    if pending.lane = b then
      element.tag := pending.tag;
      element.id := pending.id;
      element.value := pending.value;
      element.ref := pending.ref;
      landing[b].entry[landing[b].count] := element;
      landing[b].count := landing[b].count + 1;
    else
      undefine message;
      message.kind := LOAD;
      message.bounce := false;
      message.id := pending.id;
      message.tag := pending.tag;
      message.value := pending.value;
      message.ref := pending.ref;
      ring[pending.lane].message[ring[pending.lane].count] := message;
      ring[pending.lane].count := ring[pending.lane].count + 1;
    endif;

    for i: 0..RESPONSE_DEPTH-1 do
      if i + 1 < responses[b].count then
        responses[b].entry[i] := responses[b].entry[i + 1];
      endif;
    end;
    responses[b].count := responses[b].count - 1;
    undefine responses[b].entry[responses[b].count];
  end;
end;

-- data ring stops

ruleset d: slice_t do
  rule "data ring delivers"
    !in_reset & ring[d].count > 0
  ==>
  var message: ring_message_t; element: lane_element_t; request: bank_entry_t;
  begin
    message := ring[d].message[0];
    for i: 0..RING_DEPTH-1 do
      if i + 1 < ring[d].count then
        ring[d].message[i] := ring[d].message[i + 1];
      endif;
    end;
    ring[d].count := ring[d].count - 1;
    undefine ring[d].message[ring[d].count];

    if message.kind = STORE then
      undefine request;
      request.write := true;
      request.word := message.word;
      request.id := message.id;
      request.value := message.value;
      request.ref := message.ref;
      queue_store(d, request);
    elsif landing[d].count < LANDING_DEPTH then
      element.tag := message.tag;
      element.id := message.id;
      element.value := message.value;
      element.ref := message.ref;
      landing[d].entry[landing[d].count] := element;
      landing[d].count := landing[d].count + 1;
    else
      assert bounced[d].count < SKEW_CREDITS "more bounced elements than credits";
      message.bounce := true;
      bounced[d].message[bounced[d].count] := message;
      bounced[d].count := bounced[d].count + 1;
    endif;
  end;

  ruleset i: entry_t do
    rule "bounced element comes round and lands"
      !in_reset & i < bounced[d].count & landing[d].count < LANDING_DEPTH
    ==>
    var message: ring_message_t; element: lane_element_t;
    begin
      message := bounced[d].message[i];
      element.tag := message.tag;
      element.id := message.id;
      element.value := message.value;
      element.ref := message.ref;
      landing[d].entry[landing[d].count] := element;
      landing[d].count := landing[d].count + 1;
      for j: entry_t do
        if j >= i & j + 1 < bounced[d].count then
          bounced[d].message[j] := bounced[d].message[j + 1];
        endif;
      end;
      bounced[d].count := bounced[d].count - 1;
      undefine bounced[d].message[bounced[d].count];
    end;
  end;
end;

-- landing buffer, group table and lane port

ruleset l: slice_t do
  rule "landing buffer drains into the group table"
    !in_reset & landing[l].count > 0
  ==>
  var element: lane_element_t; slot: entry_t;
  begin
    element := landing[l].entry[0];
    slot := element.tag % SKEW_CREDITS;
    assert !group[l][slot].arrived "lane tag aliases a live group-table entry";
    group[l][slot].arrived := true;
    group[l][slot].element := element;
    for i: 0..LANDING_DEPTH-1 do
      if i + 1 < landing[l].count then
        landing[l].entry[i] := landing[l].entry[i + 1];
      endif;
    end;
    landing[l].count := landing[l].count - 1;
    undefine landing[l].entry[landing[l].count];
  end;

  rule "lane takes a load element"
    !in_reset & group[l][next_tag[l] % SKEW_CREDITS].arrived
  ==>
  var element: lane_element_t; want: element_ref_t; slot: entry_t; word: status_t;
  begin
    slot := next_tag[l] % SKEW_CREDITS;
    element := group[l][slot].element;
    assert element.tag = next_tag[l] "group-table entry holds another tag";
    assert delivered[l] < lane_elements(l, LOAD) "lane receives more elements than it is owed";
    want := lane_element(l, LOAD, delivered[l]);
    assert element.ref = want "lane receives its elements out of order";
    assert element.value >= expected[want.op][want.element] "read after write broken: load missed an earlier store";
    assert element.value <= expected[want.op][want.element] "write after read broken: load saw a later store";
    delivered[l] := delivered[l] + 1;
    next_tag[l] := (next_tag[l] + 1) % TAGS;
    group[l][slot].arrived := false;
    undefine group[l][slot].element;

    word := idle_status();
    word.loaded := true;
    word.loaded_id := element.id;
    word.loaded_ref := element.ref;
    send_status(l, word);
  end;

  rule "lane offers a store element"
    !in_reset & offered[l] < lane_elements(l, STORE) & store_buffer[l].count < STORE_BUFFER_DEPTH
  ==>
  var data: store_element_t; word: status_t;
  begin
    data.ref := lane_element(l, STORE, offered[l]);
    data.value := data.ref.op + 1;
    store_buffer[l].entry[store_buffer[l].count] := data;
    store_buffer[l].count := store_buffer[l].count + 1;
    offered[l] := offered[l] + 1;

    word := idle_status();
    word.stored := true;
    send_status(l, word);
  end;

  rule "store command leaves the command queue"
    !in_reset & commands[l].count > 0 & store_buffer[l].count > 0
    & (commands[l].entry[0].bank != l -> ring[commands[l].entry[0].bank].count < RING_DEPTH)
  ==>
  var command: command_t; data: store_element_t; message: ring_message_t; request: bank_entry_t; word: status_t;
  begin
    command := commands[l].entry[0];
    data := store_buffer[l].entry[0];
    assert data.ref = command.ref "store command reads another element's data";
    if command.bank = l then
      undefine request;
      request.write := true;
      request.word := command.word;
      request.id := command.id;
      request.value := data.value;
      request.ref := command.ref;
      queue_store(l, request);
    else
      undefine message;
      message.kind := STORE;
      message.bounce := false;
      message.id := command.id;
      message.word := command.word;
      message.value := data.value;
      message.ref := command.ref;
      ring[command.bank].message[ring[command.bank].count] := message;
      ring[command.bank].count := ring[command.bank].count + 1;
    endif;

    for i: 0..COMMAND_CREDITS-1 do
      if i + 1 < commands[l].count then
        commands[l].entry[i] := commands[l].entry[i + 1];
      endif;
    end;
    commands[l].count := commands[l].count - 1;
    undefine commands[l].entry[commands[l].count];
    for i: 0..STORE_BUFFER_DEPTH-1 do
      if i + 1 < store_buffer[l].count then
        store_buffer[l].entry[i] := store_buffer[l].entry[i + 1];
      endif;
    end;
    store_buffer[l].count := store_buffer[l].count - 1;
    undefine store_buffer[l].entry[store_buffer[l].count];

    word := idle_status();
    word.command_credit := true;
    send_status(l, word);
  end;
end;

-- core reset

rule "core reset"
  reset_allowed & !reset_fired
==>
begin
  clear_unit();
  reset_fired := true;
  in_reset := true;
  next_op := reset_point;
end;

-- the L2 must have answered every read it took before the reset ends
rule "core reset ends"
  in_reset & (FAULT = 5 | forall s: slice_t do l2[s].count = 0 end)
==>
begin
  in_reset := false;
  epoch_start := reset_point;
  epoch_end := total_ops;
  reference := memory;
end;

rule "all operations complete"
  epoch_complete()
==>
begin
end;

invariant "no operation completes twice or early"
  forall o: op_t do
    complete[o] -> (o < next_op & !exists i: id_t do completion[i].busy & completion[i].op = o end)
  end;

liveness "every operation completes"
  epoch_complete();
