-- fingerprint table messages: lookups from two ports, invalidations, one bank, the set state

const
  SETS: 1;
  TAGS: 3;
  REFERENCES: 2;
  QUEUE_DEPTH: 4;
  INVALIDATION_CREDITS: 2;
  INVALIDATION_DELAY: 2;
  LOOKUP_DELAY: 5;
  OPERATIONS: 5;

type
  set_t: 0..SETS-1;
  tag_t: 0..TAGS-1;
  reference_t: 0..REFERENCES-1;
  port_t: 0..1;
  way_index_t: 0..1;
  kind_t: enum { INVALIDATION, LOOKUP };
  count_t: 0..QUEUE_DEPTH;
  lookup_state_t: enum { IDLE, TRAVELLING, QUEUED, RETURNING };

  way_t: record
    valid: boolean;
    tag: tag_t;
    reference: reference_t;
  end;

  row_t: record
    way: array [way_index_t] of way_t;
    age: way_index_t;
  end;

  -- expected_* is the reference model's answer, fixed when the message arrives at the bank
  message_t: record
    kind: kind_t;
    port: port_t;
    set: set_t;
    tag: tag_t;
    reference: reference_t;
    expected_hit: boolean;
    expected_reference: reference_t;
  end;

  lookup_t: record
    state: lookup_state_t;
    age: 0..LOOKUP_DELAY;
    message: message_t;
  end;

  descriptor_t: record
    reserved: boolean;
    full: boolean;
    hit: boolean;
    tag: tag_t;
    reference: reference_t;
  end;

  invalidation_stage_t: record
    valid: boolean;
    message: message_t;
  end;

  removed_t: record
    valid: boolean;
    tag: tag_t;
    reference: reference_t;
  end;

  -- the operation the bank served last, while it was a lookup
  previous_t: record
    valid: boolean;
    set: set_t;
    tag: tag_t;
    hit: boolean;
    reference: reference_t;
  end;

var
  table: array [set_t] of row_t;
  reference_table: array [set_t] of row_t;
  queue: array [0..QUEUE_DEPTH-1] of message_t;
  queue_count: count_t;
  invalidation_line: array [0..INVALIDATION_DELAY-1] of invalidation_stage_t;
  lookup: array [port_t] of lookup_t;
  descriptor: array [port_t] of descriptor_t;
  pending: 0..QUEUE_DEPTH;
  inv_ready: boolean;
  next_reference: reference_t;
  budget: 0..OPERATIONS;
  descriptor_stuck: boolean;
  last_removed: array [set_t] of removed_t;
  previous: previous_t;
  identical_pair: boolean;

function hit_way(row: row_t; kind: kind_t; tag: tag_t; reference: reference_t): 0..2;
begin
  for w: way_index_t do
    if row.way[w].valid then
      if row.way[w].tag = tag & (kind = LOOKUP | row.way[w].reference = reference) then
        return w;
      end;
    end;
  end;
  return 2;
end;

function apply(row: row_t; message: message_t): row_t;
var
  next: row_t;
  w: 0..2;
begin
  next := row;
  w := hit_way(row, message.kind, message.tag, message.reference);
  if message.kind = INVALIDATION then
    if w != 2 then
      next.way[w].valid := false;
      undefine next.way[w].tag;
      undefine next.way[w].reference;
    end;
    return next;
  end;
  if w != 2 then
    next.age := 1 - w;
    return next;
  end;
  if !row.way[0].valid then
    w := 0;
  elsif !row.way[1].valid then
    w := 1;
  else
    w := row.age;
  end;
  next.way[w].valid := true;
  next.way[w].tag := message.tag;
  next.way[w].reference := message.reference;
  next.age := 1 - w;
  return next;
end;

function same_row(a: row_t; b: row_t): boolean;
begin
  if a.age != b.age then
    return false;
  end;
  for w: way_index_t do
    if a.way[w].valid != b.way[w].valid then
      return false;
    end;
    if a.way[w].valid then
      if a.way[w].tag != b.way[w].tag | a.way[w].reference != b.way[w].reference then
        return false;
      end;
    end;
  end;
  return true;
end;

function invalidations_in_flight(): 0..QUEUE_DEPTH+INVALIDATION_DELAY;
var
  count: 0..QUEUE_DEPTH+INVALIDATION_DELAY;
begin
  count := 0;
  for i: 0..INVALIDATION_DELAY-1 do
    if invalidation_line[i].valid then
      count := count + 1;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = INVALIDATION then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- arrival at the bank queue: the reference model takes the message here, in arrival order
procedure arrive(message: message_t);
var
  m: message_t;
  w: 0..2;
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  m := message;
  if m.kind = LOOKUP then
    w := hit_way(reference_table[m.set], LOOKUP, m.tag, m.reference);
    m.expected_hit := w != 2;
    if w != 2 then
      m.expected_reference := reference_table[m.set].way[w].reference;
    else
      m.expected_reference := m.reference;
    end;
  end;
  reference_table[m.set] := apply(reference_table[m.set], m);
  queue[queue_count] := m;
  queue_count := queue_count + 1;
end;

-- the bank serves its queue head against the set state
procedure serve();
var
  m: message_t;
  w: 0..2;
  hit: boolean;
  result_reference: reference_t;
begin
  m := queue[0];
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  w := hit_way(table[m.set], m.kind, m.tag, m.reference);
  if m.kind = INVALIDATION then
    pending := pending - 1;
    undefine previous;
    previous.valid := false;
    if w != 2 then
      last_removed[m.set].valid := true;
      last_removed[m.set].tag := m.tag;
      last_removed[m.set].reference := m.reference;
    end;
  else
    hit := w != 2;
    result_reference := m.reference;
    if hit then
      result_reference := table[m.set].way[w].reference;
    end;
    assert hit = m.expected_hit "hit differs from the sequential reference";
    assert result_reference = m.expected_reference "reference differs from the sequential reference";
    if last_removed[m.set].valid then
      assert !(hit & m.tag = last_removed[m.set].tag & result_reference = last_removed[m.set].reference) "invalidated entry hit by the next lookup";
      undefine last_removed[m.set];
      last_removed[m.set].valid := false;
    end;
    -- a lookup straight after a lookup of the same block finds its entry
    if previous.valid then
      if previous.set = m.set & previous.tag = m.tag then
        assert hit & result_reference = previous.reference "identical blocks inserted twice";
        if !previous.hit then
          identical_pair := true;
        end;
      end;
    end;
    previous.valid := true;
    previous.set := m.set;
    previous.tag := m.tag;
    previous.hit := hit;
    previous.reference := result_reference;
    -- result message to the lane of the issuing port
    assert lookup[m.port].state = QUEUED "result for a port with no lookup in the bank";
    lookup[m.port].state := RETURNING;
    lookup[m.port].message.expected_hit := hit;
    lookup[m.port].message.expected_reference := result_reference;
  end;
  table[m.set] := apply(table[m.set], m);
end;

procedure tick(invalidation_choice: 0..SETS*TAGS*REFERENCES; choice_0: 0..SETS*TAGS; choice_1: 0..SETS*TAGS; serving: boolean; dsc_ready: boolean);
var
  m: message_t;
  accept: boolean;
  issued: 0..2;
  popped: boolean;
begin
  accept := inv_ready & invalidation_choice != 0;

  -- descriptor port: port 0's entry first
  if dsc_ready then
    if descriptor[0].full then
      undefine descriptor[0];
      descriptor[0].reserved := false;
      descriptor[0].full := false;
    elsif descriptor[1].full then
      undefine descriptor[1];
      descriptor[1].reserved := false;
      descriptor[1].full := false;
    end;
  end;

  -- return station to the descriptor unit
  for p: port_t do
    if lookup[p].state = RETURNING then
      assert descriptor[p].reserved & !descriptor[p].full "result without a reserved descriptor entry";
      descriptor[p].full := true;
      descriptor[p].hit := lookup[p].message.expected_hit;
      descriptor[p].tag := lookup[p].message.tag;
      descriptor[p].reference := lookup[p].message.expected_reference;
      undefine lookup[p];
      lookup[p].state := IDLE;
    end;
  end;

  -- bank: at most one operation per cycle, or none
  popped := false;
  if serving & queue_count > 0 then
    popped := queue[0].kind = INVALIDATION;
    serve();
  end;

  -- arrivals: invalidation first, then port 0, then port 1
  if invalidation_line[INVALIDATION_DELAY-1].valid then
    arrive(invalidation_line[INVALIDATION_DELAY-1].message);
  end;
  for p: port_t do
    if lookup[p].state = TRAVELLING & lookup[p].age = LOOKUP_DELAY - 1 then
      -- every invalidation accepted at or before this block's last beat is already queued
      for i: 0..INVALIDATION_DELAY-2 do
        if invalidation_line[i].valid then
          assert i + 1 < LOOKUP_DELAY "lookup overtakes an earlier invalidation";
        end;
      end;
      arrive(lookup[p].message);
      lookup[p].state := QUEUED;
    end;
  end;
  for i := INVALIDATION_DELAY-1 to 1 by -1 do
    invalidation_line[i] := invalidation_line[i-1];
  end;
  if accept then
    invalidation_line[0].valid := true;
    invalidation_line[0].message.kind := INVALIDATION;
    undefine invalidation_line[0].message.port;
    invalidation_line[0].message.set := (invalidation_choice - 1) / (TAGS * REFERENCES);
    invalidation_line[0].message.tag := ((invalidation_choice - 1) / REFERENCES) % TAGS;
    invalidation_line[0].message.reference := (invalidation_choice - 1) % REFERENCES;
    undefine invalidation_line[0].message.expected_hit;
    undefine invalidation_line[0].message.expected_reference;
  else
    undefine invalidation_line[0];
    invalidation_line[0].valid := false;
  end;

  -- credits: counted at acceptance, returned when the bank takes the invalidation
  if accept then
    pending := pending + 1;
  end;
  inv_ready := pending <= INVALIDATION_CREDITS - 1;

  -- request station: references in port order at L+4
  issued := 0;
  for p: port_t do
    if lookup[p].state = TRAVELLING & lookup[p].age = LOOKUP_DELAY - 2 then
      lookup[p].message.reference := (next_reference + issued) % REFERENCES;
      issued := issued + 1;
    end;
  end;
  next_reference := (next_reference + issued) % REFERENCES;
  for p: port_t do
    if lookup[p].state = TRAVELLING then
      lookup[p].age := lookup[p].age + 1;
    end;
  end;

  -- last beats: a block takes its descriptor entry with its slot
  if choice_0 != 0 then
    assert !descriptor[0].reserved "descriptor entry taken twice";
    descriptor[0].reserved := true;
    descriptor[0].full := false;
    lookup[0].state := TRAVELLING;
    lookup[0].age := 0;
    lookup[0].message.kind := LOOKUP;
    lookup[0].message.port := 0;
    lookup[0].message.set := (choice_0 - 1) / TAGS;
    lookup[0].message.tag := (choice_0 - 1) % TAGS;
  end;
  if choice_1 != 0 then
    assert !descriptor[1].reserved "descriptor entry taken twice";
    descriptor[1].reserved := true;
    descriptor[1].full := false;
    lookup[1].state := TRAVELLING;
    lookup[1].age := 0;
    lookup[1].message.kind := LOOKUP;
    lookup[1].message.port := 1;
    lookup[1].message.set := (choice_1 - 1) / TAGS;
    lookup[1].message.tag := (choice_1 - 1) % TAGS;
  end;
  budget := budget - (accept ? 1 : 0) - (choice_0 != 0 ? 1 : 0) - (choice_1 != 0 ? 1 : 0);
end;

ruleset stuck: boolean do
  startstate "reset"
  begin
    for s: set_t do
      for w: way_index_t do
        table[s].way[w].valid := false;
        undefine table[s].way[w].tag;
        undefine table[s].way[w].reference;
      end;
      table[s].age := 0;
      undefine last_removed[s];
      last_removed[s].valid := false;
    end;
    reference_table := table;
    undefine queue;
    queue_count := 0;
    for i: 0..INVALIDATION_DELAY-1 do
      undefine invalidation_line[i];
      invalidation_line[i].valid := false;
    end;
    for p: port_t do
      undefine lookup[p];
      lookup[p].state := IDLE;
      undefine descriptor[p];
      descriptor[p].reserved := false;
      descriptor[p].full := false;
    end;
    pending := 0;
    inv_ready := true;
    next_reference := 0;
    budget := OPERATIONS;
    descriptor_stuck := stuck;
    undefine previous;
    previous.valid := false;
    identical_pair := false;
  end;
end;

ruleset invalidation_choice: 0..SETS*TAGS*REFERENCES; choice_0: 0..SETS*TAGS; choice_1: 0..SETS*TAGS; serving: boolean do
  rule "clock edge"
    (invalidation_choice != 0 ? 1 : 0) + (choice_0 != 0 ? 1 : 0) + (choice_1 != 0 ? 1 : 0) <= budget
    & (invalidation_choice = 0 | inv_ready)
    & (choice_0 = 0 | (lookup[0].state = IDLE & !descriptor[0].reserved))
    & (choice_1 = 0 | (lookup[1].state = IDLE & !descriptor[1].reserved))
  ==>
  begin
    tick(invalidation_choice, choice_0, choice_1, serving, !descriptor_stuck);
  end;
end;

invariant "a tag is never present twice in a set"
  forall s: set_t do
    !(table[s].way[0].valid & table[s].way[1].valid & table[s].way[0].tag = table[s].way[1].tag)
  end;

invariant "credits count every invalidation in flight or queued"
  pending = invalidations_in_flight();

invariant "idle table equals the reference"
  queue_count = 0 -> forall s: set_t do same_row(table[s], reference_table[s]) end;

liveness "everything drains"
  queue_count = 0 & !invalidation_line[0].valid & !invalidation_line[INVALIDATION_DELAY-1].valid
  & lookup[0].state = IDLE & lookup[1].state = IDLE;

liveness "invalidations accepted again"
  inv_ready;

cover "identical blocks give one insert and one hit"
  identical_pair;

cover "invalidation and lookup of one block arrive together"
  queue_count >= 2 & queue[0].kind = INVALIDATION & queue[1].kind = LOOKUP & queue[0].tag = queue[1].tag;

cover "descriptor port held low with work queued"
  descriptor_stuck & queue_count > 0;
