-- fingerprint bank pipeline, cycle by cycle: one bank, one rule per clock edge

const
  SETS: 2;
  TAGS: 2;
  REFERENCES: 2;
  OPERATIONS: 5;
  QUEUE_DEPTH: 4;
  INVALIDATION_CREDITS: 2;
  INVALIDATION_STAGES: 2;
  FORWARD: true;
  READ_SPACING: true;
  CREDIT_COUNTS_PIN: true;
  HEAD_WAIT_LIMIT: 2;
  READY_LOW_LIMIT: 6;

type
  set_t: 0..SETS-1;
  tag_t: 0..TAGS-1;
  reference_t: 0..REFERENCES-1;
  port_t: 0..1;
  way_index_t: 0..1;
  kind_t: enum { INVALIDATION, LOOKUP };
  count_t: 0..QUEUE_DEPTH;
  credit_t: 0..QUEUE_DEPTH;

  way_t: record
    valid: boolean;
    tag: tag_t;
    reference: reference_t;
  end;

  row_t: record
    way: array [way_index_t] of way_t;
    age: way_index_t;
  end;

  operation_t: record
    kind: kind_t;
    port: port_t;
    set: set_t;
    tag: tag_t;
    reference: reference_t;
  end;

  result_t: record
    hit: boolean;
    reference: reference_t;
  end;

  stage1_t: record
    valid: boolean;
    operation: operation_t;
    forward: boolean;
  end;

  stage2_t: record
    valid: boolean;
    operation: operation_t;
    row: row_t;
    match: array [way_index_t] of boolean;
    result: result_t;
  end;

  invalidation_register_t: record
    valid: boolean;
    operation: operation_t;
  end;

  -- a port's lookup from its last beat (edge L) to its compare
  port_state_t: record
    busy: boolean;
    position: 0..5;
    set: set_t;
    tag: tag_t;
    reference: reference_t;
  end;

var
  memory: array [set_t] of row_t;
  reference_table: array [set_t] of row_t;
  walking: boolean;
  walk_row: set_t;
  init_done: boolean;
  queue: array [0..QUEUE_DEPTH-1] of operation_t;
  queue_count: count_t;
  stage1: stage1_t;
  stage2: stage2_t;
  skid: invalidation_register_t;
  hub: invalidation_register_t;
  pending: credit_t;
  inv_ready: boolean;
  port: array [port_t] of port_state_t;
  next_reference: reference_t;
  budget: 0..OPERATIONS;
  head_wait: 0..HEAD_WAIT_LIMIT;
  ready_low: 0..READY_LOW_LIMIT;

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

function way_match(row: row_t; operation: operation_t; w: way_index_t): boolean;
begin
  if !row.way[w].valid then
    return false;
  end;
  if row.way[w].tag != operation.tag then
    return false;
  end;
  if operation.kind = INVALIDATION then
    return row.way[w].reference = operation.reference;
  end;
  return true;
end;

-- new rows from the registered compare, as the write logic forms them
function new_row(stage: stage2_t): row_t;
var
  row: row_t;
  victim: way_index_t;
begin
  row := stage.row;
  if stage.operation.kind = INVALIDATION then
    for w: way_index_t do
      if stage.match[w] then
        row.way[w].valid := false;
        undefine row.way[w].tag;
        undefine row.way[w].reference;
      end;
    end;
    return row;
  end;
  if stage.match[0] then
    row.age := 1;
    return row;
  end;
  if stage.match[1] then
    row.age := 0;
    return row;
  end;
  if !row.way[0].valid then
    victim := 0;
  elsif !row.way[1].valid then
    victim := 1;
  else
    victim := row.age;
  end;
  row.way[victim].valid := true;
  row.way[victim].tag := stage.operation.tag;
  row.way[victim].reference := stage.operation.reference;
  row.age := 1 - victim;
  return row;
end;

function writes(stage: stage2_t): boolean;
begin
  return stage.operation.kind = LOOKUP | stage.match[0] | stage.match[1];
end;

-- sequential reference: one operation applied to one row
function reference_result(row: row_t; operation: operation_t): result_t;
var
  result: result_t;
begin
  result.hit := false;
  result.reference := operation.reference;
  if operation.kind = LOOKUP then
    for w: way_index_t do
      if row.way[w].valid then
        if row.way[w].tag = operation.tag then
          result.hit := true;
          result.reference := row.way[w].reference;
        end;
      end;
    end;
  end;
  return result;
end;

function reference_row(row: row_t; operation: operation_t): row_t;
var
  next: row_t;
  hit_way: 0..2;
begin
  next := row;
  hit_way := 2;
  for w: way_index_t do
    if row.way[w].valid then
      if row.way[w].tag = operation.tag then
        if operation.kind = LOOKUP | row.way[w].reference = operation.reference then
          hit_way := w;
        end;
      end;
    end;
  end;
  if operation.kind = INVALIDATION then
    if hit_way != 2 then
      next.way[hit_way].valid := false;
      undefine next.way[hit_way].tag;
      undefine next.way[hit_way].reference;
    end;
    return next;
  end;
  if hit_way != 2 then
    next.age := 1 - hit_way;
    return next;
  end;
  if !row.way[0].valid then
    hit_way := 0;
  elsif !row.way[1].valid then
    hit_way := 1;
  else
    hit_way := row.age;
  end;
  next.way[hit_way].valid := true;
  next.way[hit_way].tag := operation.tag;
  next.way[hit_way].reference := operation.reference;
  next.age := 1 - hit_way;
  return next;
end;

function queued(kind: kind_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = kind then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure enqueue(operation: operation_t);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count] := operation;
  queue_count := queue_count + 1;
end;

function tag_count(row: row_t; tag: tag_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for w: way_index_t do
    if row.way[w].valid then
      if row.way[w].tag = tag then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure clock_edge(invalidation_choice: 0..SETS*TAGS*REFERENCES; lookup_choice_0: 0..SETS*TAGS; lookup_choice_1: 0..SETS*TAGS);
var
  raw: row_t;
  next_stage2: stage2_t;
  next_stage1: stage1_t;
  expected: result_t;
  expected_row: row_t;
  read: boolean;
  pop_invalidation: boolean;
  accept: boolean;
  pending_next: 0..QUEUE_DEPTH+1;
  issued: 0..2;
  invalidation: operation_t;
begin
  read := init_done & queue_count > 0;
  if READ_SPACING then
    read := read & !stage2.valid;
  end;
  pop_invalidation := read;
  if read then
    pop_invalidation := queue[0].kind = INVALIDATION;
  end;
  accept := inv_ready & invalidation_choice != 0;
  if read & stage2.valid then
    assert !writes(stage2) "tag memory read and written at one edge";
  end;

  -- compare of the operation that read at the previous edge
  next_stage2.valid := false;
  if stage1.valid then
    if stage1.forward then
      assert stage2.valid & stage2.operation.set = stage1.operation.set "forward without a same-set producer";
      raw := new_row(stage2);
    else
      raw := memory[stage1.operation.set];
    end;
    next_stage2.valid := true;
    next_stage2.operation := stage1.operation;
    next_stage2.row := raw;
    for w: way_index_t do
      next_stage2.match[w] := way_match(raw, stage1.operation, w);
    end;
    next_stage2.result.hit := stage1.operation.kind = LOOKUP & (next_stage2.match[0] | next_stage2.match[1]);
    if next_stage2.match[0] then
      next_stage2.result.reference := raw.way[0].reference;
    elsif next_stage2.match[1] then
      next_stage2.result.reference := raw.way[1].reference;
    else
      next_stage2.result.reference := stage1.operation.reference;
    end;
  end;

  -- write of the operation that read two edges ago
  if stage2.valid then
    if writes(stage2) then
      memory[stage2.operation.set] := new_row(stage2);
    end;
    assert same_row(memory[stage2.operation.set], reference_table[stage2.operation.set]) "written row differs from the sequential reference";
  end;

  -- sequential reference, applied in compare order
  if next_stage2.valid then
    expected := reference_result(reference_table[stage1.operation.set], stage1.operation);
    expected_row := reference_row(reference_table[stage1.operation.set], stage1.operation);
    reference_table[stage1.operation.set] := expected_row;
    assert tag_count(expected_row, stage1.operation.tag) <= 1 "tag present twice in a set";
    if stage1.operation.kind = LOOKUP then
      assert next_stage2.result.hit = expected.hit "hit differs from the sequential reference";
      assert next_stage2.result.reference = expected.reference "result reference differs from the sequential reference";
      port[stage1.operation.port].busy := false;
      undefine port[stage1.operation.port].position;
      undefine port[stage1.operation.port].set;
      undefine port[stage1.operation.port].tag;
      undefine port[stage1.operation.port].reference;
    end;
    assert same_row(new_row(next_stage2), expected_row) "new row differs from the sequential reference";
  else
    undefine next_stage2;
    next_stage2.valid := false;
  end;

  -- read at this edge
  if read then
    next_stage1.valid := true;
    next_stage1.operation := queue[0];
    next_stage1.forward := false;
    if FORWARD & stage1.valid then
      next_stage1.forward := stage1.operation.set = queue[0].set;
    end;
    for i: 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i+1];
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  else
    undefine next_stage1;
    next_stage1.valid := false;
  end;
  stage1 := next_stage1;
  stage2 := next_stage2;

  -- table walk
  if walking then
    memory[walk_row].way[0].valid := false;
    memory[walk_row].way[1].valid := false;
    memory[walk_row].age := 0;
    if walk_row = SETS - 1 then
      walking := false;
      undefine walk_row;
    else
      walk_row := walk_row + 1;
    end;
  end;

  -- arrivals: invalidation first, then port 0, then port 1
  if INVALIDATION_STAGES = 2 then
    if hub.valid then
      enqueue(hub.operation);
    end;
  else
    if skid.valid then
      enqueue(skid.operation);
    end;
  end;
  for p: port_t do
    if port[p].busy & port[p].position = 4 then
      invalidation.kind := LOOKUP;
      invalidation.port := p;
      invalidation.set := port[p].set;
      invalidation.tag := port[p].tag;
      invalidation.reference := port[p].reference;
      enqueue(invalidation);
    end;
  end;

  -- invalidation credit, counted from acceptance to the read
  pending_next := pending;
  if accept then
    pending_next := pending_next + 1;
  end;
  if pop_invalidation then
    pending_next := pending_next - 1;
  end;
  pending := pending_next;
  if !CREDIT_COUNTS_PIN & accept then
    pending_next := pending_next - 1;
  end;
  inv_ready := init_done & pending_next <= INVALIDATION_CREDITS - 1;

  -- invalidation input register and hub register
  hub := skid;
  if accept then
    skid.valid := true;
    skid.operation.kind := INVALIDATION;
    undefine skid.operation.port;
    skid.operation.set := (invalidation_choice - 1) / (TAGS * REFERENCES);
    skid.operation.tag := ((invalidation_choice - 1) / REFERENCES) % TAGS;
    skid.operation.reference := (invalidation_choice - 1) % REFERENCES;
  else
    undefine skid;
    skid.valid := false;
  end;

  -- request station assigns references at L+4
  issued := 0;
  for p: port_t do
    if port[p].busy & port[p].position = 3 then
      port[p].reference := (next_reference + issued) % REFERENCES;
      issued := issued + 1;
    end;
  end;
  next_reference := (next_reference + issued) % REFERENCES;
  for p: port_t do
    if port[p].busy & port[p].position < 5 then
      port[p].position := port[p].position + 1;
    end;
  end;

  -- last beats accepted at this edge
  if lookup_choice_0 != 0 then
    port[0].busy := true;
    port[0].position := 0;
    port[0].set := (lookup_choice_0 - 1) / TAGS;
    port[0].tag := (lookup_choice_0 - 1) % TAGS;
  end;
  if lookup_choice_1 != 0 then
    port[1].busy := true;
    port[1].position := 0;
    port[1].set := (lookup_choice_1 - 1) / TAGS;
    port[1].tag := (lookup_choice_1 - 1) % TAGS;
  end;

  -- bounded progress: the head is read soon, and inv_ready comes back
  if queue_count > 0 & !read then
    assert head_wait < HEAD_WAIT_LIMIT "queue head waits too long";
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  end;
  if init_done & !inv_ready then
    assert ready_low < READY_LOW_LIMIT "inv_ready low too long";
    ready_low := ready_low + 1;
  else
    ready_low := 0;
  end;

  init_done := !walking;
  budget := budget - (accept ? 1 : 0) - (lookup_choice_0 != 0 ? 1 : 0) - (lookup_choice_1 != 0 ? 1 : 0);
end;

startstate "reset"
begin
  undefine memory;
  for s: set_t do
    reference_table[s].way[0].valid := false;
    reference_table[s].way[1].valid := false;
    undefine reference_table[s].way[0].tag;
    undefine reference_table[s].way[0].reference;
    undefine reference_table[s].way[1].tag;
    undefine reference_table[s].way[1].reference;
    reference_table[s].age := 0;
  end;
  walking := true;
  walk_row := 0;
  init_done := false;
  undefine queue;
  queue_count := 0;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine skid;
  skid.valid := false;
  undefine hub;
  hub.valid := false;
  pending := 0;
  inv_ready := false;
  for p: port_t do
    undefine port[p];
    port[p].busy := false;
  end;
  next_reference := 0;
  budget := OPERATIONS;
  head_wait := 0;
  ready_low := 0;
end;

ruleset invalidation_choice: 0..SETS*TAGS*REFERENCES; lookup_choice_0: 0..SETS*TAGS; lookup_choice_1: 0..SETS*TAGS do
  rule "clock edge"
    (invalidation_choice != 0 ? 1 : 0) + (lookup_choice_0 != 0 ? 1 : 0) + (lookup_choice_1 != 0 ? 1 : 0) <= budget
    & (invalidation_choice = 0 | inv_ready)
    & (lookup_choice_0 = 0 | (init_done & !port[0].busy))
    & (lookup_choice_1 = 0 | (init_done & !port[1].busy))
  ==>
  begin
    clock_edge(invalidation_choice, lookup_choice_0, lookup_choice_1);
  end;
end;

invariant "queue holds at most two lookups"
  queued(LOOKUP) <= 2;

invariant "invalidations stay within their credits"
  pending <= INVALIDATION_CREDITS;

invariant "credits count every invalidation in flight"
  pending = (skid.valid ? 1 : 0) + (hub.valid ? 1 : 0) + queued(INVALIDATION);

invariant "idle table equals the reference"
  (init_done & queue_count = 0 & !stage1.valid & !stage2.valid) ->
    forall s: set_t do same_row(memory[s], reference_table[s]) end;

cover "same-set forward used"
  stage1.valid & stage1.forward;

cover "forward between identical lookups"
  stage1.valid & stage1.forward & stage2.valid & stage1.operation.kind = LOOKUP & stage2.operation.kind = LOOKUP
  & stage1.operation.tag = stage2.operation.tag;

cover "invalidation ahead of a lookup in one arrival"
  queue_count >= 2 & queue[0].kind = INVALIDATION & queue[1].kind = LOOKUP & queue[0].set = queue[1].set;

cover "three operations queued"
  queue_count = 3;
