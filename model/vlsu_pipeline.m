-- Cycle model of the spine pipeline and three slices: slice 0 stands for a
-- west slice of rank 0, slices 1 and 2 for the east slices of rank 0 and 1.
-- Slice k serves lane k and bank k, and word w lies in bank w mod 3. Every
-- rule firing is one clock edge, and its parameter picks the stall, if any,
-- that the lanes and banks apply in that cycle.

const
  LANES: 3;
  WORDS: 6;
  IDS: 3;
  OPS: 3;
  MAX_COUNT: 63;
  SKEW_CREDITS: 4;
  TAGS: 8;
  BANK_CREDITS: 16;
  COMMAND_CREDITS: 10;
  STORE_BUFFER_DEPTH: 12;
  LANDING_DEPTH: 2;
  RESPONSE_DEPTH: 4;
  STORE_DATA_DEPTH: 4;
  UNREPORTED: 4;
  L2_LATENCY: 4;
  POSITIONS: 8;
  READ_STAGES: 2;
  WAIT_LIMIT: 2;
  STALL_BUDGET: 4;
  STREAM_LENGTH: 60;

  -- every element reaches a destination of rank rd COMMON_PATH + rd cycles after the shortest
  -- path's own time, and a command reads the store buffer READ_WAIT cycles after its write
  COMMON_PATH: 4;
  READ_WAIT: 2;
  DUE_START: 5;

  -- an element that waits for a ring slot must get one within this many
  -- cycles: the wait limit, four cycles until issue pauses, and eight cycles
  -- of store data that had already issued towards the stop
  WAIT_BOUND: WAIT_LIMIT + 4 + 8;

  -- faulty rule under test, 0 for the specified rules
  --   1 a store enters the hazard table only when its first element issues
  --   2 store acknowledges carry no operation id
  --   3 the next group starts while the current one still waits for a slot
  --   4 a reused operation id does not wait for the earlier operation
  FAULT: 0;

type
  slice_t: 0..LANES-1;
  word_t: 0..WORDS-1;
  id_t: 0..IDS-1;
  op_t: 0..OPS-1;
  op_count_t: 0..OPS;
  element_t: 0..MAX_COUNT-1;
  count_t: 0..MAX_COUNT;
  value_t: 0..OPS;
  tag_t: 0..TAGS-1;
  entry_t: 0..SKEW_CREDITS-1;
  position_t: 0..POSITIONS-1;
  rank_t: 0..1;
  hop_t: 0..2;
  wait_t: 0..WAIT_BOUND+1;
  stall_t: 0..9;
  hold_t: 0..COMMON_PATH;
  due_t: 0..DUE_START+COMMON_PATH;
  age_t: 0..READ_WAIT;
  kind_t: enum { LOAD, STORE };
  lane_mask_t: array [slice_t] of boolean;

  operation_t: record
    kind: kind_t;
    id: id_t;
    base: word_t;
    stride: -1..3;
    count: count_t;
    chained: boolean;
  end;

  element_ref_t: record
    op: op_t;
    element: element_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    word: word_t;
    index: slice_t;
    tag: tag_t;
    id: id_t;
    ref: element_ref_t;
  end;

  bank_entry_t: record
    write: boolean;
    word: word_t;
    lane: slice_t;
    tag: tag_t;
    id: id_t;
    value: value_t;
    ref: element_ref_t;
    due: due_t;
  end;

  response_t: record
    lane: slice_t;
    tag: tag_t;
    id: id_t;
    ref: element_ref_t;
    arrived: boolean;
    value: value_t;
    wait: wait_t;
    due: due_t;
  end;

  message_t: record
    valid: boolean;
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
    valid: boolean;
    word: word_t;
    bank: slice_t;
    id: id_t;
    ref: element_ref_t;
    value: value_t;
    wait: wait_t;
    age: age_t;
    due: due_t;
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
    waiting: boolean;
  end;

  program_t: array [op_t] of operation_t;

  unit_t: record
    next_op: op_count_t;
    range_valid: boolean;
    range_op: op_t;
    hazard_valid: boolean;
    hazard_op: op_t;
    issue_valid: boolean;
    issue_op: op_t;
    issue_group: count_t;
    left: lane_mask_t;
    trailing_valid: boolean;
    trailing_op: op_t;
    trailing_group: count_t;
    trailing_left: lane_mask_t;
    pause: boolean;
    table: array [id_t] of record valid: boolean; op: op_t; end;
    completion: array [id_t] of record busy: boolean; op: op_t; remaining: count_t; end;
    skew_credit: array [slice_t] of 0..SKEW_CREDITS;
    bank_credit: array [slice_t] of 0..BANK_CREDITS;
    command_credit: array [slice_t] of 0..COMMAND_CREDITS;
    store_data: array [slice_t] of 0..STORE_BUFFER_DEPTH;
    issue_tag: array [slice_t] of tag_t;
    complete: array [op_t] of boolean;

    aring: array [slice_t] of array [rank_t] of request_t;
    status: array [slice_t] of array [hop_t] of status_t;
    dring: array [position_t] of array [slice_t] of message_t;

    memory: array [word_t] of value_t;
    bank_queue: array [slice_t] of record count: 0..BANK_CREDITS; entry: array [0..BANK_CREDITS-1] of bank_entry_t; end;
    responses: array [slice_t] of record count: 0..RESPONSE_DEPTH; entry: array [0..RESPONSE_DEPTH-1] of response_t; end;
    l2: array [slice_t] of array [0..L2_LATENCY-1] of record valid: boolean; value: value_t; end;
    landing: array [slice_t] of record count: 0..LANDING_DEPTH; entry: array [0..LANDING_DEPTH-1] of lane_element_t; end;
    group: array [slice_t] of array [entry_t] of record arrived: boolean; element: lane_element_t; end;
    next_tag: array [slice_t] of tag_t;
    delivered: array [slice_t] of count_t;
    offered: array [slice_t] of count_t;
    store_buffer: array [slice_t] of record count: 0..STORE_BUFFER_DEPTH; entry: array [0..STORE_BUFFER_DEPTH-1] of element_ref_t; end;
    commands: array [slice_t] of record count: 0..COMMAND_CREDITS; entry: array [0..COMMAND_CREDITS-1] of command_t; end;
    read: array [slice_t] of array [0..READ_STAGES-1] of command_t;
    store_words: array [slice_t] of record count: 0..STORE_DATA_DEPTH; entry: array [0..STORE_DATA_DEPTH-1] of command_t; end;
    local: array [slice_t] of message_t;
    unreported: array [slice_t] of array [id_t] of record count: 0..UNREPORTED; entry: array [0..UNREPORTED-1] of element_ref_t; end;
    ack_turn: array [slice_t] of id_t;
    waited: array [slice_t] of 0..WAIT_LIMIT;
  end;

var
  program: program_t;
  total_ops: op_count_t;
  stalls_left: 0..STALL_BUDGET;
  u: unit_t;

-- geometry

function rank(s: slice_t): rank_t;
begin
  if s = 2 then return 1; else return 0; endif;
end;

function outward_position(s: slice_t): position_t;
begin
  switch s
  case 0: return 6;
  case 1: return 1;
  else return 2;
  endswitch;
end;

function inward_position(s: slice_t): position_t;
begin
  switch s
  case 0: return 7;
  case 1: return 4;
  else return 3;
  endswitch;
end;

function previous(p: position_t): position_t;
begin
  return (p + POSITIONS - 1) % POSITIONS;
end;

-- the leg that reaches the destination first
function insert_position(s: slice_t; d: slice_t): position_t;
begin
  if s != 0 & d != 0 & rank(d) > rank(s) then
    return outward_position(s);
  else
    return inward_position(s);
  endif;
end;

-- Every word waits at its source after the single read, so that each path from
-- issue to a destination of rank rd takes as long as the longest one to it. The
-- hops are this loop's: one cycle into the next stop's slot, and the local
-- register counts as one.
function hops(s: slice_t; d: slice_t): 0..4;
begin
  if s = d then
    return 1;
  endif;
  if s != 0 & d != 0 then
    return 1;
  endif;
  return rank(s) + 2 + rank(d);
end;

function hold(s: slice_t; d: slice_t): hold_t;
begin
  return COMMON_PATH + rank(d) - rank(s) - hops(s, d);
end;

-- addressing

function word_of(o: op_t; e: element_t): word_t;
begin
  return (program[o].base + e * (program[o].stride + WORDS)) % WORDS;
end;

function bank_of(w: word_t): slice_t;
begin
  return w % LANES;
end;

-- the words of an operation repeat after WORDS elements
function writes(o: op_t; w: word_t): boolean;
begin
  if program[o].kind != STORE then
    return false;
  endif;
  for e: 0..WORDS-1 do
    if e < program[o].count then
      if word_of(o, e) = w then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function overlaps(a: op_t; b: op_t): boolean;
begin
  for e: 0..WORDS-1 do
    if e < program[b].count then
      if writes(a, word_of(b, e)) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- value that sequential execution gives element e of load o
function expected(o: op_t; e: element_t): value_t;
var w: word_t;
begin
  w := word_of(o, e);
  for q := OPS - 1 to 0 by -1 do
    if q < o then
      if writes(q, w) then
        return q + 1;
      endif;
    endif;
  end;
  return 0;
end;

function lane_count(o: op_t; l: slice_t): count_t;
begin
  if program[o].count > l then
    return (program[o].count - l + LANES - 1) / LANES;
  else
    return 0;
  endif;
end;

function lane_elements(l: slice_t; k: kind_t; limit: op_count_t): count_t;
var n: count_t;
begin
  n := 0;
  for o: op_t do
    if o < limit then
      if program[o].kind = k then
        n := n + lane_count(o, l);
      endif;
    endif;
  end;
  return n;
end;

-- n-th element of lane l of this kind in sequence order
function lane_element(l: slice_t; k: kind_t; n: count_t): element_ref_t;
var r: element_ref_t; seen: count_t;
begin
  seen := 0;
  for o: op_t do
    if o < total_ops then
      if program[o].kind = k & n < seen + lane_count(o, l) then
        r.op := o;
        r.element := l + (n - seen) * LANES;
        return r;
      endif;
      if program[o].kind = k then
        seen := seen + lane_count(o, l);
      endif;
    endif;
  end;
  error "lane element beyond the program";
  return r;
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
  word.waiting := false;
  return word;
end;

function no_message(): message_t;
var m: message_t;
begin
  undefine m;
  m.valid := false;
  return m;
end;

function no_command(): command_t;
var c: command_t;
begin
  undefine c;
  c.valid := false;
  return c;
end;

function no_request(): request_t;
var r: request_t;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function all_complete(): boolean;
begin
  for o: op_t do
    if o < total_ops then
      if !u.complete[o] then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- completion at the spine

procedure count_completion(var n: unit_t; id: id_t; ref: element_ref_t);
begin
  assert n.completion[id].busy "completion event for an idle operation id";
  assert n.completion[id].op = ref.op "event of one operation counted against another of the same id";
  n.completion[id].remaining := n.completion[id].remaining - 1;
  if n.completion[id].remaining = 0 then
    n.complete[ref.op] := true;
    if program[ref.op].kind = STORE then
      n.table[id].valid := false;
      undefine n.table[id].op;
    endif;
    n.completion[id].busy := false;
    undefine n.completion[id].op;
    undefine n.completion[id].remaining;
  endif;
end;

-- acknowledges without an id go to the oldest store in flight
procedure count_anonymous_ack(var n: unit_t);
var found: boolean; oldest: id_t;
begin
  found := false;
  for i: id_t do
    if n.completion[i].busy then
      if program[n.completion[i].op].kind = STORE then
        if !found then
          oldest := i;
          found := true;
        elsif n.completion[i].op < n.completion[oldest].op then
          oldest := i;
        endif;
      endif;
    endif;
  end;
  assert found "acknowledge with no store in flight";
  n.completion[oldest].remaining := n.completion[oldest].remaining - 1;
  if n.completion[oldest].remaining = 0 then
    n.complete[n.completion[oldest].op] := true;
    n.table[oldest].valid := false;
    undefine n.table[oldest].op;
    n.completion[oldest].busy := false;
    undefine n.completion[oldest].op;
    undefine n.completion[oldest].remaining;
  endif;
end;

-- queues

procedure push_bank(var n: unit_t; b: slice_t; entry: bank_entry_t);
begin
  assert n.bank_queue[b].count < BANK_CREDITS "bank queue entry beyond the bank credit";
  n.bank_queue[b].entry[n.bank_queue[b].count] := entry;
  n.bank_queue[b].count := n.bank_queue[b].count + 1;
end;

procedure push_landing(var n: unit_t; l: slice_t; tag: tag_t; id: id_t; value: value_t; ref: element_ref_t);
var element: lane_element_t;
begin
  assert n.landing[l].count < LANDING_DEPTH "landing buffer written beyond its depth";
  element.tag := tag;
  element.id := id;
  element.value := value;
  element.ref := ref;
  n.landing[l].entry[n.landing[l].count] := element;
  n.landing[l].count := n.landing[l].count + 1;
end;

-- store data in the bank queue counts as taken; the slice reports one a cycle
procedure push_store(var n: unit_t; b: slice_t; word: word_t; id: id_t; value: value_t; ref: element_ref_t);
var entry: bank_entry_t;
begin
  undefine entry;
  entry.write := true;
  entry.word := word;
  entry.id := id;
  entry.value := value;
  entry.ref := ref;
  push_bank(n, b, entry);
  assert n.unreported[b][id].count < UNREPORTED "more unreported acknowledges than the model holds";
  n.unreported[b][id].entry[n.unreported[b][id].count] := ref;
  n.unreported[b][id].count := n.unreported[b][id].count + 1;
end;

procedure remove_bank(var n: unit_t; b: slice_t; k: 0..BANK_CREDITS-1);
begin
  for i: 0..BANK_CREDITS-1 do
    if i >= k & i + 1 < n.bank_queue[b].count then
      n.bank_queue[b].entry[i] := n.bank_queue[b].entry[i + 1];
    endif;
  end;
  n.bank_queue[b].count := n.bank_queue[b].count - 1;
  undefine n.bank_queue[b].entry[n.bank_queue[b].count];
end;

procedure pop_response(var n: unit_t; b: slice_t);
begin
  for i: 0..RESPONSE_DEPTH-1 do
    if i + 1 < n.responses[b].count then
      n.responses[b].entry[i] := n.responses[b].entry[i + 1];
    endif;
  end;
  n.responses[b].count := n.responses[b].count - 1;
  undefine n.responses[b].entry[n.responses[b].count];
end;

-- group issue: one element per address-ring slot and cycle, in element
-- order on each slot, and only with every credit that the element needs

procedure issue_group(var n: unit_t; var valid: boolean; o: op_t; var g: count_t; var left: lane_mask_t; var blocked: lane_mask_t; var bank_taken: lane_mask_t);
var e: count_t; b: slice_t; slot: slice_t; request: request_t; done: boolean;
begin
  for k: slice_t do
    e := g * LANES + k;
    if e < program[o].count & !left[k] then
      b := bank_of(word_of(o, e));
      if program[o].kind = LOAD then slot := b; else slot := k; endif;
      if n.aring[slot][0].valid | blocked[slot] | bank_taken[b] then
        blocked[slot] := true;
        bank_taken[b] := true;
      elsif program[o].kind = LOAD & n.skew_credit[k] > 0 & n.bank_credit[b] > 0 then
        n.skew_credit[k] := n.skew_credit[k] - 1;
        n.bank_credit[b] := n.bank_credit[b] - 1;
        request := no_request();
        request.valid := true;
        request.kind := LOAD;
        request.word := word_of(o, e);
        request.index := k;
        request.tag := n.issue_tag[k];
        request.id := program[o].id;
        request.ref.op := o;
        request.ref.element := e;
        n.issue_tag[k] := (n.issue_tag[k] + 1) % TAGS;
        n.aring[slot][0] := request;
        bank_taken[b] := true;
        left[k] := true;
      elsif program[o].kind = STORE & n.bank_credit[b] > 0 & n.command_credit[k] > 0 & n.store_data[k] > 0 then
        n.bank_credit[b] := n.bank_credit[b] - 1;
        n.command_credit[k] := n.command_credit[k] - 1;
        n.store_data[k] := n.store_data[k] - 1;
        request := no_request();
        request.valid := true;
        request.kind := STORE;
        request.word := word_of(o, e);
        request.index := b;
        request.id := program[o].id;
        request.ref.op := o;
        request.ref.element := e;
        n.aring[slot][0] := request;
        bank_taken[b] := true;
        left[k] := true;
        if FAULT = 1 & !n.table[program[o].id].valid then
          n.table[program[o].id].valid := true;
          n.table[program[o].id].op := o;
        endif;
      else
        blocked[slot] := true;
        bank_taken[b] := true;
      endif;
    endif;
  end;

  done := true;
  for k: slice_t do
    if g * LANES + k < program[o].count & !left[k] then
      done := false;
    endif;
  end;
  if done then
    for k: slice_t do
      left[k] := false;
    end;
    if (g + 1) * LANES < program[o].count then
      g := g + 1;
    else
      valid := false;
    endif;
  endif;
end;

-- clock edge

procedure clock(stall: stall_t);
var
  n: unit_t;
  word: array [slice_t] of status_t;
  bank_ready: lane_mask_t;
  lane_ready: lane_mask_t;
  lane_offers: lane_mask_t;
  blocked: lane_mask_t;
  bank_taken: lane_mask_t;
  new_read: lane_mask_t;
  new_response: array [slice_t] of response_t;
  local_taken: lane_mask_t;
  read_word: array [slice_t] of word_t;
  candidate: array [0..1] of position_t;
  oldest_read: 0..BANK_CREDITS;
  chosen: 0..BANK_CREDITS;
  blocked_read: boolean;
  offered: 0..2;
  first_destination: slice_t;
  local_free: boolean;
  local_used: boolean;
  slot_written: array [position_t] of lane_mask_t;
  response_gone: array [0..RESPONSE_DEPTH-1] of boolean;
  store_gone: array [0..STORE_DATA_DEPTH-1] of boolean;
  due_left: boolean;
  k: 0..STORE_DATA_DEPTH;
  reads_in_flight: 0..READ_STAGES;
  new_command: lane_mask_t;
  m: message_t;
  request: request_t;
  entry: bank_entry_t;
  pending: response_t;
  command: command_t;
  element: lane_element_t;
  want: element_ref_t;
  ref: element_ref_t;
  room: 0..LANDING_DEPTH;
  slot: entry_t;
  d: slice_t;
  p: position_t;
  o: op_t;
  id: id_t;
  valid: boolean;
  placed: boolean;
  group_index: count_t;
  left: lane_mask_t;
  first: boolean;
begin
  n := u;
  for s: slice_t do
    word[s] := idle_status();
    bank_ready[s] := stall != 1 + s;
    lane_ready[s] := stall != 4 + s;
    lane_offers[s] := stall != 7 + s;
    blocked[s] := false;
    bank_taken[s] := false;
    new_read[s] := false;
    new_command[s] := false;
    local_taken[s] := false;
    undefine new_response[s];
  end;

  -- address ring hops
  for s: slice_t do
    if rank(s) = 1 then
      n.aring[s][1] := u.aring[s][0];
    endif;
    n.aring[s][0] := no_request();
  end;

  -- bank port: the oldest request unless store data before it is for its word,
  -- else the oldest store data
  for b: slice_t do
    undefine read_word[b];
    if u.bank_queue[b].count > 0 & bank_ready[b] then
      oldest_read := BANK_CREDITS;
      for i: 0..BANK_CREDITS-1 do
        if oldest_read = BANK_CREDITS & i < u.bank_queue[b].count then
          if !u.bank_queue[b].entry[i].write then
            oldest_read := i;
          endif;
        endif;
      end;
      blocked_read := oldest_read = BANK_CREDITS | u.responses[b].count >= RESPONSE_DEPTH;
      if !blocked_read then
        for i: 0..BANK_CREDITS-1 do
          if i < oldest_read then
            if u.bank_queue[b].entry[i].write & u.bank_queue[b].entry[i].word = u.bank_queue[b].entry[oldest_read].word then
              blocked_read := true;
            endif;
          endif;
        end;
      endif;
      -- store data never passes an older request
      chosen := BANK_CREDITS;
      if !blocked_read then
        chosen := oldest_read;
      else
        for i: 0..BANK_CREDITS-1 do
          if chosen = BANK_CREDITS & i < u.bank_queue[b].count & i < oldest_read then
            if u.bank_queue[b].entry[i].write then
              chosen := i;
            endif;
          endif;
        end;
      endif;
      if chosen != BANK_CREDITS then
        entry := u.bank_queue[b].entry[chosen];
        if entry.write then
          assert u.memory[entry.word] <= entry.value "write after write order broken at the bank";
          n.memory[entry.word] := entry.value;
        else
          new_read[b] := true;
          read_word[b] := entry.word;
          new_response[b].lane := entry.lane;
          new_response[b].tag := entry.tag;
          new_response[b].id := entry.id;
          new_response[b].ref := entry.ref;
          new_response[b].arrived := false;
          new_response[b].wait := 0;
          if entry.due > 0 then new_response[b].due := entry.due - 1; else new_response[b].due := 0; endif;
        endif;
        word[b].bank_credit := true;
        remove_bank(n, b, chosen);
      endif;
    endif;

    for i: 0..BANK_CREDITS-1 do
      if i < n.bank_queue[b].count then
        if !n.bank_queue[b].entry[i].write & n.bank_queue[b].entry[i].due > 0 then
          n.bank_queue[b].entry[i].due := n.bank_queue[b].entry[i].due - 1;
        endif;
      endif;
    end;

    for i: 0..L2_LATENCY-1 do
      if i = 0 then
        n.l2[b][0].valid := new_read[b];
        if new_read[b] then
          n.l2[b][0].value := u.memory[read_word[b]];
        else
          undefine n.l2[b][0].value;
        endif;
      else
        n.l2[b][i] := u.l2[b][i - 1];
      endif;
    end;
  end;

  -- address ring into the slices
  for s: slice_t do
    request := u.aring[s][rank(s)];
    if request.valid then
      if request.kind = LOAD then
        undefine entry;
        entry.write := false;
        entry.word := request.word;
        entry.lane := request.index;
        entry.tag := request.tag;
        entry.id := request.id;
        entry.ref := request.ref;
        entry.due := DUE_START + hold(s, request.index);
        push_bank(n, s, entry);
      else
        assert n.commands[s].count < COMMAND_CREDITS "store command beyond the command credit";
        command := no_command();
        command.valid := true;
        command.word := request.word;
        command.bank := request.index;
        command.id := request.id;
        command.ref := request.ref;
        command.age := 0;
        command.due := DUE_START + hold(s, request.index);
        n.commands[s].entry[n.commands[s].count] := command;
        n.commands[s].count := n.commands[s].count + 1;
        new_command[s] := true;
      endif;
    endif;
  end;

  -- lane port and group table
  for l: slice_t do
    slot := u.next_tag[l] % SKEW_CREDITS;
    if lane_ready[l] & u.group[l][slot].arrived then
      element := u.group[l][slot].element;
      assert element.tag = u.next_tag[l] "group-table entry holds another tag";
      assert u.delivered[l] < lane_elements(l, LOAD, total_ops) "lane receives more elements than it is owed";
      want := lane_element(l, LOAD, u.delivered[l]);
      assert element.ref = want "lane receives its elements out of order";
      assert element.value >= expected(want.op, want.element) "read after write broken: load missed an earlier store";
      assert element.value <= expected(want.op, want.element) "write after read broken: load saw a later store";
      n.delivered[l] := u.delivered[l] + 1;
      n.next_tag[l] := (u.next_tag[l] + 1) % TAGS;
      n.group[l][slot].arrived := false;
      undefine n.group[l][slot].element;
      word[l].loaded := true;
      word[l].loaded_id := element.id;
      word[l].loaded_ref := element.ref;
    endif;

    -- up to two a cycle: one towards the lane, one into the skew buffer
    for drain: 0..1 do
      if drain < u.landing[l].count then
        element := n.landing[l].entry[0];
        slot := element.tag % SKEW_CREDITS;
        assert !n.group[l][slot].arrived "lane tag aliases a live group-table entry";
        n.group[l][slot].arrived := true;
        n.group[l][slot].element := element;
        for i: 0..LANDING_DEPTH-1 do
          if i + 1 < n.landing[l].count then
            n.landing[l].entry[i] := n.landing[l].entry[i + 1];
          endif;
        end;
        n.landing[l].count := n.landing[l].count - 1;
        undefine n.landing[l].entry[n.landing[l].count];
      endif;
    end;
  end;

  -- data ring hops
  for q: position_t do
    n.dring[q] := u.dring[previous(q)];
  end;

  -- data ring stops take their own slot; bounced elements win the landing buffer,
  -- and the local register comes last
  for s: slice_t do
    candidate[0] := outward_position(s);
    candidate[1] := inward_position(s);
    for c: 0..1 do
      m := u.dring[previous(candidate[c])][s];
      if m.valid & m.kind = STORE then
        push_store(n, s, m.word, m.id, m.value, m.ref);
        n.dring[candidate[c]][s] := no_message();
      endif;
    end;
    for pass: 0..1 do
      for c: 0..1 do
        m := u.dring[previous(candidate[c])][s];
        if m.valid & m.kind = LOAD & (m.bounce = (pass = 0)) then
          if n.landing[s].count < LANDING_DEPTH then
            push_landing(n, s, m.tag, m.id, m.value, m.ref);
            n.dring[candidate[c]][s] := no_message();
          else
            n.dring[candidate[c]][s].bounce := true;
          endif;
        endif;
      end;
    end;
    m := u.local[s];
    if m.valid then
      if m.kind = STORE then
        push_store(n, s, m.word, m.id, m.value, m.ref);
        n.local[s] := no_message();
      elsif n.landing[s].count < LANDING_DEPTH then
        push_landing(n, s, m.tag, m.id, m.value, m.ref);
        n.local[s] := no_message();
        local_taken[s] := true;
      endif;
    endif;
  end;

  -- due words into the ring or the local register: at most two a cycle, load
  -- words first, the second for another destination than the first
  for q: position_t do
    for d: slice_t do
      slot_written[q][d] := false;
    end;
  end;
  for s: slice_t do
    offered := 0;
    undefine first_destination;
    local_free := !n.local[s].valid;
    local_used := false;
    due_left := false;
    for i: 0..RESPONSE_DEPTH-1 do
      response_gone[i] := false;
    end;
    for i: 0..STORE_DATA_DEPTH-1 do
      store_gone[i] := false;
    end;

    for i: 0..RESPONSE_DEPTH-1 do
      if i < u.responses[s].count then
        pending := u.responses[s].entry[i];
        if pending.arrived & pending.due = 0 then
          if offered < 2 & (offered = 0 | pending.lane != first_destination) then
            d := pending.lane;
            if offered = 0 then first_destination := d; endif;
            offered := offered + 1;
            m := no_message();
            m.valid := true;
            m.kind := LOAD;
            m.bounce := false;
            m.id := pending.id;
            m.tag := pending.tag;
            m.value := pending.value;
            m.ref := pending.ref;
            if d = s then
              if local_free & !local_used then
                n.local[s] := m;
                local_used := true;
                response_gone[i] := true;
              endif;
            else
              p := insert_position(s, d);
              if !u.dring[previous(p)][d].valid then
                assert !slot_written[p][d] "two words inserted into one slot";
                n.dring[p][d] := m;
                slot_written[p][d] := true;
                response_gone[i] := true;
              endif;
            endif;
          endif;
          if !response_gone[i] then
            n.responses[s].entry[i].wait := pending.wait + 1;
            if pending.lane != s then
              due_left := true;
              assert pending.wait < WAIT_BOUND "read data waited past the bound for a ring slot";
            endif;
          endif;
        endif;
      endif;
    end;

    for i: 0..STORE_DATA_DEPTH-1 do
      if i < u.store_words[s].count then
        command := u.store_words[s].entry[i];
        if command.due = 0 then
          if offered < 2 & (offered = 0 | command.bank != first_destination) then
            d := command.bank;
            if offered = 0 then first_destination := d; endif;
            offered := offered + 1;
            m := no_message();
            m.valid := true;
            m.kind := STORE;
            m.bounce := false;
            m.id := command.id;
            m.word := command.word;
            m.value := command.value;
            m.ref := command.ref;
            if d = s then
              if local_free & !local_used then
                n.local[s] := m;
                local_used := true;
                store_gone[i] := true;
              endif;
            else
              p := insert_position(s, d);
              if !u.dring[previous(p)][d].valid then
                assert !slot_written[p][d] "two words inserted into one slot";
                n.dring[p][d] := m;
                slot_written[p][d] := true;
                store_gone[i] := true;
              endif;
            endif;
          endif;
          if !store_gone[i] then
            n.store_words[s].entry[i].wait := command.wait + 1;
            if command.bank != s then
              due_left := true;
              assert command.wait < WAIT_BOUND "store data waited past the bound for a ring slot";
            endif;
          endif;
        endif;
      endif;
    end;

    -- words that left, and the due counts of those that stay
    k := 0;
    for i: 0..RESPONSE_DEPTH-1 do
      if i < u.responses[s].count then
        if !response_gone[i] then
          n.responses[s].entry[k] := n.responses[s].entry[i];
          if n.responses[s].entry[k].due > 0 then
            n.responses[s].entry[k].due := n.responses[s].entry[k].due - 1;
          endif;
          k := k + 1;
        endif;
      endif;
    end;
    for i: 0..RESPONSE_DEPTH-1 do
      if i >= k & i < u.responses[s].count then
        undefine n.responses[s].entry[i];
      endif;
    end;
    n.responses[s].count := k;

    k := 0;
    for i: 0..STORE_DATA_DEPTH-1 do
      if i < u.store_words[s].count then
        if !store_gone[i] then
          n.store_words[s].entry[k] := n.store_words[s].entry[i];
          if n.store_words[s].entry[k].due > 0 then
            n.store_words[s].entry[k].due := n.store_words[s].entry[k].due - 1;
          endif;
          k := k + 1;
        endif;
      endif;
    end;
    for i: 0..STORE_DATA_DEPTH-1 do
      if i >= k & i < u.store_words[s].count then
        undefine n.store_words[s].entry[i];
      endif;
    end;
    n.store_words[s].count := k;

    if due_left then
      if u.waited[s] < WAIT_LIMIT then n.waited[s] := u.waited[s] + 1; endif;
    else
      n.waited[s] := 0;
    endif;
    if WAIT_LIMIT > 0 & u.waited[s] >= WAIT_LIMIT then
      word[s].waiting := true;
    endif;
  end;

  -- read responses, then new reads
  for b: slice_t do
    if u.l2[b][L2_LATENCY - 1].valid then
      placed := false;
      for i: 0..RESPONSE_DEPTH-1 do
        if !placed & i < n.responses[b].count then
          if !n.responses[b].entry[i].arrived then
            n.responses[b].entry[i].arrived := true;
            n.responses[b].entry[i].value := u.l2[b][L2_LATENCY - 1].value;
            placed := true;
          endif;
        endif;
      end;
      assert placed "read response with no read outstanding";
    endif;
    if new_read[b] then
      pending := new_response[b];
      undefine pending.value;
      n.responses[b].entry[n.responses[b].count] := pending;
      n.responses[b].count := n.responses[b].count + 1;
    endif;
  end;

  -- store buffer read and command queue
  for l: slice_t do
    if u.read[l][READ_STAGES - 1].valid then
      command := u.read[l][READ_STAGES - 1];
      command.wait := 0;
      if command.due > 0 then command.due := command.due - 1; endif;
      assert n.store_words[l].count < STORE_DATA_DEPTH "store-data buffer written beyond its depth";
      n.store_words[l].entry[n.store_words[l].count] := command;
      n.store_words[l].count := n.store_words[l].count + 1;
    endif;
    reads_in_flight := 0;
    for i: 0..READ_STAGES-1 do
      if u.read[l][i].valid then
        reads_in_flight := reads_in_flight + 1;
      endif;
    end;
    for i: 1..READ_STAGES-1 do
      n.read[l][i] := u.read[l][i - 1];
      if n.read[l][i].valid then
        if n.read[l][i].due > 0 then n.read[l][i].due := n.read[l][i].due - 1; endif;
      endif;
    end;
    n.read[l][0] := no_command();
    if u.commands[l].count > 0 & u.store_words[l].count + reads_in_flight < STORE_DATA_DEPTH then
      if u.commands[l].entry[0].age >= READ_WAIT then
        command := u.commands[l].entry[0];
        assert u.store_buffer[l].count > 0 "store command before its data";
        assert u.store_buffer[l].entry[0] = command.ref "store command reads another element's data";
        command.value := command.ref.op + 1;
        command.wait := 0;
        if command.due > 0 then command.due := command.due - 1; endif;
        n.read[l][0] := command;
        for i: 0..COMMAND_CREDITS-1 do
          if i + 1 < n.commands[l].count then
            n.commands[l].entry[i] := n.commands[l].entry[i + 1];
          endif;
        end;
        n.commands[l].count := n.commands[l].count - 1;
        undefine n.commands[l].entry[n.commands[l].count];
        for i: 0..STORE_BUFFER_DEPTH-1 do
          if i + 1 < n.store_buffer[l].count then
            n.store_buffer[l].entry[i] := n.store_buffer[l].entry[i + 1];
          endif;
        end;
        n.store_buffer[l].count := n.store_buffer[l].count - 1;
        undefine n.store_buffer[l].entry[n.store_buffer[l].count];
        word[l].command_credit := true;
      endif;
    endif;

    -- a command written in this cycle starts counting in the next
    for i: 0..COMMAND_CREDITS-1 do
      if i < n.commands[l].count & !(new_command[l] & i + 1 = n.commands[l].count) then
        if n.commands[l].entry[i].age < READ_WAIT then
          n.commands[l].entry[i].age := n.commands[l].entry[i].age + 1;
        endif;
        if n.commands[l].entry[i].due > 0 then
          n.commands[l].entry[i].due := n.commands[l].entry[i].due - 1;
        endif;
      endif;
    end;

    -- lane store port; a chained store's data waits for the load before it
    if lane_offers[l] & u.offered[l] < lane_elements(l, STORE, total_ops)
       & u.store_buffer[l].count < STORE_BUFFER_DEPTH then
      ref := lane_element(l, STORE, u.offered[l]);
      if !program[ref.op].chained | u.delivered[l] >= lane_elements(l, LOAD, ref.op) then
        n.store_buffer[l].entry[n.store_buffer[l].count] := ref;
        n.store_buffer[l].count := n.store_buffer[l].count + 1;
        n.offered[l] := u.offered[l] + 1;
        word[l].stored := true;
      endif;
    endif;

  end;

  -- group issue
  if u.issue_valid | u.trailing_valid then
    if !u.pause then
      if u.trailing_valid then
        valid := true;
        group_index := u.trailing_group;
        left := u.trailing_left;
        issue_group(n, valid, u.trailing_op, group_index, left, blocked, bank_taken);
        n.trailing_valid := valid;
        n.trailing_group := group_index;
        n.trailing_left := left;
        if !valid then
          undefine n.trailing_op;
          undefine n.trailing_group;
          undefine n.trailing_left;
        endif;
      endif;
      if u.issue_valid then
        valid := true;
        group_index := u.issue_group;
        left := u.left;
        issue_group(n, valid, u.issue_op, group_index, left, blocked, bank_taken);
        n.issue_valid := valid;
        n.issue_group := group_index;
        n.left := left;
        if !valid then
          undefine n.issue_op;
          undefine n.issue_group;
          undefine n.left;
        elsif FAULT = 3 & !n.trailing_valid & exists k: slice_t do left[k] end then
          n.trailing_valid := true;
          n.trailing_op := u.issue_op;
          n.trailing_group := group_index;
          n.trailing_left := left;
          n.issue_valid := false;
          undefine n.issue_op;
          undefine n.issue_group;
          undefine n.left;
        endif;
      endif;
    endif;
  endif;

  -- hazard stage; a store enters the table as it leaves
  if u.hazard_valid & !n.issue_valid then
    if !exists i: id_t do u.table[i].valid & overlaps(u.table[i].op, u.hazard_op) end then
      o := u.hazard_op;
      n.issue_valid := true;
      n.issue_op := o;
      n.issue_group := 0;
      for k: slice_t do
        n.left[k] := false;
      end;
      if program[o].kind = STORE & FAULT != 1 then
        n.table[program[o].id].valid := true;
        n.table[program[o].id].op := o;
      endif;
      n.hazard_valid := false;
      undefine n.hazard_op;
    endif;
  endif;

  -- range stage
  if u.range_valid & !n.hazard_valid then
    n.hazard_valid := true;
    n.hazard_op := u.range_op;
    n.range_valid := false;
    undefine n.range_op;
  endif;

  -- operation queue head waits while its id is busy
  if u.next_op < total_ops & !n.range_valid then
    o := u.next_op;
    id := program[o].id;
    if !u.completion[id].busy | FAULT = 4 then
      n.range_valid := true;
      n.range_op := o;
      n.completion[id].busy := true;
      n.completion[id].op := o;
      n.completion[id].remaining := program[o].count;
      n.next_op := u.next_op + 1;
    endif;
  endif;

  -- status fields reach the spine and update its counters a cycle later
  n.pause := false;
  for s: slice_t do
    alias arriving: u.status[s][rank(s) + 1] do
      if arriving.loaded then
        assert n.skew_credit[s] < SKEW_CREDITS "skew-buffer credit returned twice";
        n.skew_credit[s] := n.skew_credit[s] + 1;
        count_completion(n, arriving.loaded_id, arriving.loaded_ref);
      endif;
      if arriving.stored then
        assert n.store_data[s] < STORE_BUFFER_DEPTH "store data count beyond the store buffer";
        n.store_data[s] := n.store_data[s] + 1;
      endif;
      if arriving.bank_credit then
        assert n.bank_credit[s] < BANK_CREDITS "bank credit returned twice";
        n.bank_credit[s] := n.bank_credit[s] + 1;
      endif;
      if arriving.command_credit then
        assert n.command_credit[s] < COMMAND_CREDITS "command credit returned twice";
        n.command_credit[s] := n.command_credit[s] + 1;
      endif;
      if arriving.ack then
        if FAULT = 2 then
          count_anonymous_ack(n);
        else
          count_completion(n, arriving.ack_id, arriving.ack_ref);
        endif;
      endif;
      if arriving.waiting then
        n.pause := true;
      endif;
    end;
    for h: 1..2 do
      if h <= rank(s) + 1 then
        n.status[s][h] := u.status[s][h - 1];
      endif;
    end;
    -- one unreported acknowledge a cycle, the ids in turn
    for t: 0..IDS-1 do
      id := (u.ack_turn[s] + t) % IDS;
      if !word[s].ack & u.unreported[s][id].count > 0 then
        word[s].ack := true;
        word[s].ack_id := id;
        word[s].ack_ref := u.unreported[s][id].entry[0];
        for i: 0..UNREPORTED-1 do
          if i + 1 < n.unreported[s][id].count then
            n.unreported[s][id].entry[i] := n.unreported[s][id].entry[i + 1];
          endif;
        end;
        n.unreported[s][id].count := n.unreported[s][id].count - 1;
        undefine n.unreported[s][id].entry[n.unreported[s][id].count];
        n.ack_turn[s] := (id + 1) % IDS;
      endif;
    end;
    n.status[s][0] := word[s];
  end;

  u := n;
end;

-- start

function operation(k: kind_t; id: id_t; base: word_t; stride: -1..3; count: count_t; chained: boolean): operation_t;
var o: operation_t;
begin
  o.kind := k;
  o.id := id;
  o.base := base;
  o.stride := stride;
  o.count := count;
  o.chained := chained;
  return o;
end;

procedure start(p: program_t; ops: op_count_t; stalls: 0..STALL_BUDGET);
begin
  undefine program;
  program := p;
  total_ops := ops;
  stalls_left := stalls;
  undefine u;
  u.next_op := 0;
  u.range_valid := false;
  u.hazard_valid := false;
  u.issue_valid := false;
  u.trailing_valid := false;
  u.pause := false;
  for i: id_t do
    u.table[i].valid := false;
    u.completion[i].busy := false;
  end;
  for o: op_t do
    u.complete[o] := false;
  end;
  for w: word_t do
    u.memory[w] := 0;
  end;
  for s: slice_t do
    u.skew_credit[s] := SKEW_CREDITS;
    u.bank_credit[s] := BANK_CREDITS;
    u.command_credit[s] := COMMAND_CREDITS;
    u.store_data[s] := 0;
    u.issue_tag[s] := 0;
    u.next_tag[s] := 0;
    u.delivered[s] := 0;
    u.offered[s] := 0;
    for h: rank_t do
      if h <= rank(s) then
        u.aring[s][h] := no_request();
      endif;
    end;
    for h: hop_t do
      if h <= rank(s) + 1 then
        u.status[s][h] := idle_status();
      endif;
    end;
    for q: position_t do
      u.dring[q][s] := no_message();
    end;
    u.bank_queue[s].count := 0;
    u.responses[s].count := 0;
    for i: 0..L2_LATENCY-1 do
      u.l2[s][i].valid := false;
    end;
    u.landing[s].count := 0;
    for i: entry_t do
      u.group[s][i].arrived := false;
    end;
    u.store_buffer[s].count := 0;
    u.commands[s].count := 0;
    for i: 0..READ_STAGES-1 do
      u.read[s][i] := no_command();
    end;
    u.store_words[s].count := 0;
    u.local[s] := no_message();
    for i: id_t do
      u.unreported[s][i].count := 0;
    end;
    u.ack_turn[s] := 0;
    u.waited[s] := 0;
  end;
end;

ruleset scenario: 0..5 do
  startstate "directed case"
  var p: program_t; ops: op_count_t; stalls: 0..STALL_BUDGET;
  begin
    undefine p;
    ops := 3;
    stalls := STALL_BUDGET;
    switch scenario
    case 0:
      -- load whose three elements meet on bank 0, store on its last word, reload
      p[0] := operation(LOAD, 0, 0, 3, 3, false);
      p[1] := operation(STORE, 1, 0, 0, 1, false);
      p[2] := operation(LOAD, 0, 0, 0, 1, false);
    case 1:
      -- load, dependent store of another word, load of the stored word
      p[0] := operation(LOAD, 0, 0, 1, 3, false);
      p[1] := operation(STORE, 1, 3, 0, 1, true);
      p[2] := operation(LOAD, 2, 3, 0, 1, false);
    case 2:
      -- operation id 0 reused while its store still waits for acknowledges
      p[0] := operation(STORE, 0, 1, 1, 3, false);
      p[1] := operation(LOAD, 1, 4, 0, 1, false);
      p[2] := operation(LOAD, 0, 1, 1, 3, false);
    case 3:
      -- read data for lane 2 meets a full-rate unit-stride store stream
      p[0] := operation(LOAD, 0, 4, 0, 3, false);
      p[1] := operation(STORE, 1, 2, 1, STREAM_LENGTH, false);
      ops := 2;
    case 4:
      -- disjoint stores to bank 2 on a long and a local path, then a load
      p[0] := operation(STORE, 0, 2, 0, 1, false);
      p[1] := operation(STORE, 1, 3, 1, 3, false);
      p[2] := operation(LOAD, 0, 2, 0, 1, false);
    case 5:
      -- back-to-back unit-stride loads at alternating alignment
      p[0] := operation(LOAD, 0, 1, 1, 3, false);
      p[1] := operation(LOAD, 1, 0, 1, 3, false);
      p[2] := operation(LOAD, 2, 2, 1, 3, false);
    endswitch;
    start(p, ops, stalls);
  end;
end;

ruleset stall: stall_t do
  rule "clock"
    stall = 0 | stalls_left > 0
  ==>
  begin
    if stall != 0 then
      stalls_left := stalls_left - 1;
    endif;
    clock(stall);
  end;
end;

liveness "every operation completes"
  all_complete();
