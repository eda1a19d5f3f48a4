-- Snipefish-MCS queue and pick messages, with arbitrary delays

-- A second row or a third descriptor takes the run past five minutes.
const
  BANKS: 2;
  DEPTH: 2;
  ENTRIES: 2;
  ROWS: 1;
  BURSTS: 2;
  -- one rank: grant credits of depth D, of which at most N may be not-ready grants
  RANK_DEPTH: 2;
  NREADY_LIMIT: 1;

  -- The back end sees a grant only after the slice has applied its pop. The pipeline
  -- gives this by timing (pop applied at edge 8, first column echo at edge 11 or later).
  ECHO_AFTER_POP: true;

  -- Fault switches, false in the checked model.
  -- FAULT_TOKEN: the pick token toggles on every new candidate, not on every pop (DR-1).
  -- FAULT_NREADY_LIMIT: a not-ready grant does not check the rank's not-ready count.
  -- FAULT_RANK_RETURN: an echo that ends a not-ready grant returns no rank credit, as the
  -- class pools did.
  FAULT_TOKEN: false;
  FAULT_NREADY_LIMIT: false;
  FAULT_RANK_RETURN: false;

type
  bank_t: 0..BANKS-1;
  dir_t: 0..1;
  fill_t: 0..DEPTH;
  row_t: 0..ROWS-1;
  burst_t: 0..BURSTS-1;
  class_t: 0..3;
  flight_t: 0..RANK_DEPTH;
  buffer_index_t: 0..RANK_DEPTH-1;
  -- room below 0 and above N, so that the invariant sees a count leave its range
  nready_t: -1..RANK_DEPTH;
  entry_t: scalarset(ENTRIES);

  status_t: enum { FREE, SENT, QUEUED, GRANTED };
  -- RD and WR are one column command here, because the slice and the batch former treat them alike
  command_t: enum { ACT, COLUMN, PRE, PREAB, REFAB };

  descriptor_t: record
    status: status_t;
    bank: bank_t;
    dir: dir_t;
    row: row_t;
    burst: burst_t;
    older: array [entry_t] of boolean;
  end;

  queue_t: record
    entry: array [0..DEPTH-1] of entry_t;
    fill: fill_t;
  end;

  bank_state_t: record
    open: boolean;
    open_row: row_t;
    in_flight: flight_t;
  end;

  candidate_t: record
    class: class_t;
    bank: bank_t;
    dir: dir_t;
    parity: boolean;
    entry: entry_t;
  end;

  pop_t: record
    valid: boolean;
    bank: bank_t;
    dir: dir_t;
    entry: entry_t;
  end;

  order_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
  end;

var
  -- top
  queue_credit: array [bank_t] of array [dir_t] of fill_t;
  enqueue: array [entry_t] of boolean;

  -- queue slice, one bank group
  queue: array [bank_t] of array [dir_t] of queue_t;
  parity: boolean;
  bank: array [bank_t] of bank_state_t;
  refreshing: boolean;

  -- slice to batch former
  candidate: candidate_t;

  -- batch former
  waiting: boolean;
  picked_parity: boolean;
  rank_out: flight_t;
  nready_out: nready_t;
  nready_bank: array [bank_t] of flight_t;
  pop: pop_t;

  -- back end
  buffer: array [buffer_index_t] of order_t;

  -- ghost
  descriptor: array [entry_t] of descriptor_t;
  closed: boolean;

function head(b: bank_t; d: dir_t): entry_t;
begin
  return queue[b][d].entry[0];
end;

function blocked(i: entry_t): boolean;
begin
  return exists j: entry_t do
    (descriptor[j].status = QUEUED | descriptor[j].status = GRANTED)
    & descriptor[i].older[j]
    & descriptor[j].bank = descriptor[i].bank
    & descriptor[j].dir != descriptor[i].dir
    & descriptor[j].row = descriptor[i].row
    & descriptor[j].burst = descriptor[i].burst
  end;
end;

function offerable(b: bank_t; d: dir_t): boolean;
begin
  return queue[b][d].fill > 0 & !blocked(head(b, d));
end;

-- Row hit or miss only orders the pick, so every ready head is offered as a row miss.
function head_class(b: bank_t; d: dir_t): class_t;
begin
  return refreshing ? 1 : 2;
end;

function buffer_count(): flight_t;
var
  total: flight_t;
begin
  total := 0;
  for k: buffer_index_t do
    if buffer[k].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure clear_order(var o: order_t);
begin
  o.valid := false;
  undefine o.bank;
  undefine o.row;
end;

procedure hand_to_back_end(b: bank_t; r: row_t);
var
  o: order_t;
begin
  assert buffer_count() < RANK_DEPTH "grant buffer overflow";
  o.valid := true;
  o.bank := b;
  o.row := r;
  buffer[buffer_count()] := o;
end;

procedure release(i: entry_t);
begin
  descriptor[i].status := FREE;
  undefine descriptor[i].bank;
  undefine descriptor[i].dir;
  undefine descriptor[i].row;
  undefine descriptor[i].burst;
  for j: entry_t do
    descriptor[i].older[j] := false;
    descriptor[j].older[i] := false;
  end;
end;

-- a new candidate reaches the batch former, which ends its wait on the other parity
procedure offer(c: candidate_t);
var
  next: candidate_t;
begin
  next := c;
  if FAULT_TOKEN then
    if c.class != candidate.class
       | (c.class != 0 & (c.entry != candidate.entry | c.bank != candidate.bank | c.dir != candidate.dir)) then
      parity := !parity;
    end;
  end;
  next.parity := parity;
  candidate := next;
  if waiting & next.parity != picked_parity then
    waiting := false;
    undefine picked_parity;
  end;
end;

startstate "reset"
begin
  for b: bank_t do
    for d: dir_t do
      queue_credit[b][d] := 0;
      undefine queue[b][d].entry;
      queue[b][d].fill := 0;
    end;
    bank[b].open := false;
    undefine bank[b].open_row;
    bank[b].in_flight := 0;
    nready_bank[b] := 0;
  end;
  parity := false;
  candidate.class := 0;
  undefine candidate.bank;
  undefine candidate.dir;
  candidate.parity := false;
  undefine candidate.entry;
  waiting := false;
  undefine picked_parity;
  pop.valid := false;
  undefine pop.bank;
  undefine pop.dir;
  undefine pop.entry;
  refreshing := false;
  rank_out := 0;
  nready_out := 0;
  for k: buffer_index_t do
    clear_order(buffer[k]);
  end;
  for i: entry_t do
    enqueue[i] := false;
    descriptor[i].status := FREE;
    undefine descriptor[i].bank;
    undefine descriptor[i].dir;
    undefine descriptor[i].row;
    undefine descriptor[i].burst;
    for j: entry_t do
      descriptor[i].older[j] := false;
    end;
  end;
  closed := false;
end;

-- descriptor enqueue, sent against the top's queue credits
ruleset i: entry_t; b: bank_t; d: dir_t; r: row_t; u: burst_t do
  rule "send descriptor"
    !closed
    & descriptor[i].status = FREE
    & queue_credit[b][d] < DEPTH
  ==>
  begin
    queue_credit[b][d] := queue_credit[b][d] + 1;
    enqueue[i] := true;
    for j: entry_t do
      if descriptor[j].status != FREE then
        descriptor[i].older[j] := true;
      end;
    end;
    descriptor[i].status := SENT;
    descriptor[i].bank := b;
    descriptor[i].dir := d;
    descriptor[i].row := r;
    descriptor[i].burst := u;
  end;
end;

-- the enqueue path keeps the order in which descriptors were sent
ruleset i: entry_t do
  rule "slice takes descriptor"
    enqueue[i]
    & !exists j: entry_t do enqueue[j] & descriptor[i].older[j] end
  ==>
  var
    b: bank_t;
    d: dir_t;
  begin
    b := descriptor[i].bank;
    d := descriptor[i].dir;
    assert queue[b][d].fill < DEPTH "enqueue into a full queue";
    queue[b][d].entry[queue[b][d].fill] := i;
    queue[b][d].fill := queue[b][d].fill + 1;
    descriptor[i].status := QUEUED;
    enqueue[i] := false;
  end;
end;

-- Candidate offer. Any unblocked head may be offered, which covers every choice
-- that the window, the class order and a force request can make.
ruleset b: bank_t; d: dir_t do
  rule "slice offers head"
    offerable(b, d)
  ==>
  var
    c: candidate_t;
  begin
    c.class := head_class(b, d);
    c.bank := b;
    c.dir := d;
    c.entry := head(b, d);
    c.parity := parity;
    offer(c);
  end;
end;

rule "slice offers nothing"
  candidate.class != 0
  & !exists b: bank_t do exists d: dir_t do offerable(b, d) end end
==>
var
  c: candidate_t;
begin
  c.class := 0;
  undefine c.bank;
  undefine c.dir;
  undefine c.entry;
  c.parity := parity;
  offer(c);
end;

-- pick and grant, with a pop to the slice
rule "batch former picks"
  candidate.class != 0
  & !(waiting & candidate.parity = picked_parity)
  & rank_out < RANK_DEPTH
  & (candidate.class = 1 & !FAULT_NREADY_LIMIT -> nready_out < NREADY_LIMIT)
==>
var
  c: candidate_t;
begin
  c := candidate;
  assert descriptor[c.entry].status = QUEUED "entry granted twice";
  assert !blocked(c.entry) "grant passes an older access to the same burst";
  assert !pop.valid "second pick before the first pop was applied";
  descriptor[c.entry].status := GRANTED;

  pop.valid := true;
  pop.bank := c.bank;
  pop.dir := c.dir;
  pop.entry := c.entry;
  waiting := true;
  picked_parity := c.parity;

  rank_out := rank_out + 1;
  if c.class = 1 then
    nready_out := nready_out + 1;
    nready_bank[c.bank] := nready_bank[c.bank] + 1;
  end;
  if !ECHO_AFTER_POP then
    hand_to_back_end(c.bank, descriptor[c.entry].row);
  end;
end;

rule "slice applies pop"
  pop.valid
==>
var
  b: bank_t;
  d: dir_t;
  i: entry_t;
begin
  b := pop.bank;
  d := pop.dir;
  i := pop.entry;
  assert queue[b][d].fill > 0 "pop of an empty queue";
  assert head(b, d) = i "pop removes an entry other than the one granted";
  assert descriptor[i].status = GRANTED "popped entry was never granted";

  for k: 0..DEPTH-1 do
    if k + 1 < queue[b][d].fill then
      queue[b][d].entry[k] := queue[b][d].entry[k + 1];
    end;
  end;
  undefine queue[b][d].entry[queue[b][d].fill - 1];
  queue[b][d].fill := queue[b][d].fill - 1;

  if !FAULT_TOKEN then
    parity := !parity;
  end;
  assert bank[b].in_flight < RANK_DEPTH "in-flight count overflow";
  bank[b].in_flight := bank[b].in_flight + 1;
  assert queue_credit[b][d] > 0 "queue credit returned twice";
  queue_credit[b][d] := queue_credit[b][d] - 1;

  if ECHO_AFTER_POP then
    hand_to_back_end(b, descriptor[i].row);
  end;
  release(i);

  pop.valid := false;
  undefine pop.bank;
  undefine pop.dir;
  undefine pop.entry;
end;

-- Echoed command against the slice's bank state and the batch former's credits.
-- The echo is applied in the step that issues the command, so the slice's table is
-- also the back end's view of the DRAM.
procedure echo_arrives(command: command_t; b: bank_t; r: row_t);
begin
  switch command
  case ACT:
    assert !bank[b].open "ACT to an open bank";
    bank[b].open := true;
    bank[b].open_row := r;
  case PRE:
    assert bank[b].open "PRE to a closed bank";
    bank[b].open := false;
    undefine bank[b].open_row;
  case COLUMN:
    assert bank[b].open "column command to a closed bank";
    assert bank[b].open_row = r "column command to another row";
    assert bank[b].in_flight > 0 "column command for a grant that was never popped";
    bank[b].in_flight := bank[b].in_flight - 1;
    assert rank_out > 0 "column command without an outstanding grant";
    if nready_bank[b] > 0 then
      nready_bank[b] := nready_bank[b] - 1;
      nready_out := nready_out - 1;
      if !FAULT_RANK_RETURN then
        rank_out := rank_out - 1;
      end;
    else
      rank_out := rank_out - 1;
    end;
  case PREAB:
    for h: bank_t do
      bank[h].open := false;
      undefine bank[h].open_row;
    end;
  case REFAB:
    for h: bank_t do
      assert !bank[h].open "REFab with an open bank";
    end;
    refreshing := true;
  end;
end;

-- back end: the oldest grant of a bank gets its next DRAM command
ruleset k: buffer_index_t do
  rule "back end serves grant"
    buffer[k].valid
    & !(exists m: buffer_index_t do m < k & buffer[m].valid & buffer[m].bank = buffer[k].bank end)
  ==>
  var
    o: order_t;
  begin
    o := buffer[k];
    if !bank[o.bank].open then
      echo_arrives(ACT, o.bank, o.row);
    elsif bank[o.bank].open_row != o.row then
      echo_arrives(PRE, o.bank, o.row);
    else
      for m: buffer_index_t do
        if m >= k & m < RANK_DEPTH - 1 then
          buffer[m] := buffer[m + 1];
        end;
      end;
      clear_order(buffer[RANK_DEPTH - 1]);
      echo_arrives(COLUMN, o.bank, o.row);
    end;
  end;
end;

ruleset b: bank_t do
  rule "back end precharges on its own"
    bank[b].open
  ==>
  begin
    echo_arrives(PRE, b, bank[b].open_row);
  end;
end;

rule "back end PREab"
  exists b: bank_t do bank[b].open end
==>
begin
  echo_arrives(PREAB, 0, 0);
end;

rule "back end REFab"
  !refreshing & forall b: bank_t do !bank[b].open end
==>
begin
  echo_arrives(REFAB, 0, 0);
end;

rule "refresh time ends"
  refreshing
==>
begin
  refreshing := false;
end;

rule "close"
  !closed
==>
begin
  closed := true;
end;

invariant "rank credits in use equal the grants not yet echoed"
  rank_out = buffer_count() + ((ECHO_AFTER_POP & pop.valid) ? 1 : 0);

invariant "not-ready count within 0 and the limit"
  nready_out >= 0 & nready_out <= NREADY_LIMIT;

invariant "a pick waits for its pop"
  pop.valid -> waiting;

liveness "every accepted descriptor is granted and every credit returns"
  !closed
  | (forall i: entry_t do descriptor[i].status = FREE end
     & rank_out = 0 & nready_out = 0);
