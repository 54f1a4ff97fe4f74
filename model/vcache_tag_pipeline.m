-- Bank tag pipeline

const
  -- sizes
  SET_COUNT: 1;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  QUEUE_DEPTH: 2;
  KEY_COUNT: 3;
  FIFO_DEPTH: 2;
  RESULT_CREDITS: 1;
  MISS_CREDITS: 1;

  -- variants
  -- WAKE_ON_RESULT false replays a lookup only after a release, which hangs.
  -- WRITTEN_BIT false lets a pending result leave on its released bit alone.
  WAKE_ON_RESULT: true;
  WRITTEN_BIT: true;

  OUTSTANDING: FIFO_DEPTH + 1 + QUEUE_DEPTH;
  REFERENCE_COUNT: KEY_COUNT;

type
  set_index: 0..SET_COUNT - 1;
  way_index: 0..WAY_COUNT - 1;
  entry_index: 0..ENTRY_COUNT - 1;
  key_value: 0..KEY_COUNT - 1;
  reference_value: 0..REFERENCE_COUNT - 1;
  order_value: 0..OUTSTANDING - 1;
  in_flight_count: 0..QUEUE_DEPTH;
  fifo_level: 0..FIFO_DEPTH;

  way_state: enum { INVALID, PENDING, VALID };

  way_word: record
    state: way_state;
    key: key_value;
    reference: reference_value;
    entry: entry_index;
  end;

  set_word: array [way_index] of way_word;

  -- order is the request's rank among the bank's outstanding requests
  request: record
    key: key_value;
    order: order_value;
  end;

  operation_kind: enum { NONE, LOOKUP, RELEASE };
  operation_source: enum { FROM_FIFO, FROM_REPLAY };

  operation: record
    kind: operation_kind;
    source: operation_source;
    request: request;
    entry: entry_index;
    set: set_index;
    data: set_word;
  end;

  tag_write: record
    valid: boolean;
    release: boolean;
    entry: entry_index;
    set: set_index;
    data: set_word;
  end;

  -- release_arrived stands for the writer's own record of the release
  pending_entry: record
    in_use: boolean;
    set: set_index;
    way: way_index;
    key: key_value;
    waiting: in_flight_count;
    miss_waiting: boolean;
    written: boolean;
    release_waiting: boolean;
    released: boolean;
    release_arrived: boolean;
    reference: reference_value;
  end;

  -- key and order are checked at the output and are not stored by the bank
  result_entry: record
    set: set_index;
    way: way_index;
    hit: boolean;
    reference: reference_value;
    entry: entry_index;
    key: key_value;
    order: order_value;
  end;

  replay_register: record
    valid: boolean;
    in_flight: boolean;
    request: request;
  end;

var
  -- memories, position stored as its vertex key
  tag_ram: array [set_index] of set_word;
  data_ram: array [set_index] of array [way_index] of key_value;

  -- tables
  in_flight: array [set_index] of array [way_index] of in_flight_count;
  entries: array [entry_index] of pending_entry;
  result_queue: array [0..QUEUE_DEPTH - 1] of result_entry;
  result_count: 0..QUEUE_DEPTH;

  -- request FIFO, entries leave at compare
  fifo: array [0..FIFO_DEPTH - 1] of request;
  fifo_count: fifo_level;
  fifo_issued: fifo_level;

  -- pipeline
  replay: replay_register;
  replay_wake: boolean;
  read_stage: operation;
  compare_stage: operation;
  write_stage: tag_write;

  -- credits
  result_credits: 0..RESULT_CREDITS;
  miss_credits: 0..MISS_CREDITS;

  -- reference of each vertex that has one
  key_reference: array [key_value] of reference_value;


function set_of(key: key_value): set_index;
begin
  return key % SET_COUNT;
end;

-- Return the set as every older operation leaves it
function current_set(set: set_index): set_word;
begin
  if write_stage.valid & write_stage.set = set then
    return write_stage.data;
  end;
  return tag_ram[set];
end;

-- Check counts, entries and ways against each other in one pass
function tables_consistent(): boolean;
var
  way_count: array [set_index] of array [way_index] of 0..QUEUE_DEPTH;
  entry_count: array [entry_index] of 0..QUEUE_DEPTH;
  data: array [set_index] of set_word;
  word: way_word;
begin
  for s: set_index do
    data[s] := current_set(s);
    for w: way_index do
      way_count[s][w] := 0;
    end;
  end;
  for e: entry_index do
    entry_count[e] := 0;
  end;

  -- count queued results
  for i: 0..QUEUE_DEPTH - 1 do
    if i < result_count then
      way_count[result_queue[i].set][result_queue[i].way] :=
        way_count[result_queue[i].set][result_queue[i].way] + 1;
      if !result_queue[i].hit then
        entry_count[result_queue[i].entry] := entry_count[result_queue[i].entry] + 1;
      end;
    end;
  end;

  -- in-flight counts and ways
  for s: set_index do
    for w: way_index do
      if in_flight[s][w] != way_count[s][w] then
        return false;
      end;
      word := data[s][w];
      if word.state = PENDING then
        if !entries[word.entry].in_use | entries[word.entry].set != s |
           entries[word.entry].way != w then
          return false;
        end;
      elsif word.state = VALID then
        if isundefined(key_reference[word.key]) |
           key_reference[word.key] != word.reference then
          return false;
        end;
      end;
    end;
  end;

  -- entries
  for e: entry_index do
    if entries[e].in_use then
      if entries[e].waiting != entry_count[e] then
        return false;
      end;
      word := data[entries[e].set][entries[e].way];
      if !entries[e].released then
        if !((word.state = PENDING & word.entry = e) |
             (write_stage.valid & write_stage.release & write_stage.entry = e)) then
          return false;
        end;
      elsif !(word.state = VALID & word.key = entries[e].key &
              word.reference = entries[e].reference) then
        return false;
      end;
    end;
  end;
  return true;
end;

function queued_on_way(set: set_index; way: way_index): 0..QUEUE_DEPTH;
var
  count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < result_count & result_queue[i].set = set & result_queue[i].way = way then
      count := count + 1;
    end;
  end;
  return count;
end;

function head_ready(): boolean;
var
  entry: entry_index;
begin
  if result_queue[0].hit then
    return true;
  end;
  entry := result_queue[0].entry;
  return entries[entry].released & (entries[entry].written | !WRITTEN_BIT);
end;

function reference_free(reference: reference_value): boolean;
begin
  for k: key_value do
    if !isundefined(key_reference[k]) & key_reference[k] = reference then
      return false;
    end;
  end;
  return true;
end;

function fresh_reference(): reference_value;
begin
  for r: reference_value do
    if reference_free(r) then
      return r;
    end;
  end;
  error "no free reference";
end;

procedure clear_operation(var op: operation);
begin
  undefine op;
  op.kind := NONE;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

procedure push_result(set: set_index; way: way_index; hit: boolean;
                      reference: reference_value; entry: entry_index;
                      request: request);
begin
  assert request.order = result_count "result queue written out of request order";
  assert in_flight[set][way] + 1 <= QUEUE_DEPTH "in-flight count exceeds result queue depth";

  undefine result_queue[result_count];
  result_queue[result_count].set := set;
  result_queue[result_count].way := way;
  result_queue[result_count].hit := hit;
  if hit then
    result_queue[result_count].reference := reference;
  else
    result_queue[result_count].entry := entry;
  end;
  result_queue[result_count].key := request.key;
  result_queue[result_count].order := request.order;
  result_count := result_count + 1;
  in_flight[set][way] := in_flight[set][way] + 1;
end;

procedure lower_orders();
begin
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count then
      fifo[i].order := fifo[i].order - 1;
    end;
  end;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < result_count then
      result_queue[i].order := result_queue[i].order - 1;
    end;
  end;
  if replay.valid then
    replay.request.order := replay.request.order - 1;
  end;
  if read_stage.kind = LOOKUP then
    read_stage.request.order := read_stage.request.order - 1;
  end;
  if compare_stage.kind = LOOKUP then
    compare_stage.request.order := compare_stage.request.order - 1;
  end;
end;

procedure free_entry(entry: entry_index);
begin
  undefine entries[entry];
  entries[entry].in_use := false;
end;


startstate "after tag clear"
begin
  for s: set_index do
    for w: way_index do
      undefine tag_ram[s][w];
      tag_ram[s][w].state := INVALID;
      undefine data_ram[s][w];
      in_flight[s][w] := 0;
    end;
  end;
  for e: entry_index do
    free_entry(e);
  end;
  undefine result_queue;
  result_count := 0;
  undefine fifo;
  fifo_count := 0;
  fifo_issued := 0;
  undefine replay;
  replay.valid := false;
  replay.in_flight := false;
  replay_wake := false;
  clear_operation(read_stage);
  clear_operation(compare_stage);
  undefine write_stage;
  write_stage.valid := false;
  result_credits := RESULT_CREDITS;
  miss_credits := MISS_CREDITS;
  undefine key_reference;
end;


-- One clock cycle. The parameters are the top's inputs in this cycle:
-- a new request, a position, a release and returned credits. The value
-- KEY_COUNT or ENTRY_COUNT means no transfer. A release may arrive before
-- its position, which the top never does, so that the written bit is tested.
ruleset new_key: 0..KEY_COUNT;
        position_entry: 0..ENTRY_COUNT;
        release_entry: 0..ENTRY_COUNT;
        result_credit: boolean;
        miss_credit: boolean do
rule "cycle"
  (new_key = KEY_COUNT | fifo_count < FIFO_DEPTH) &
  (position_entry = ENTRY_COUNT |
   (entries[position_entry].in_use & !entries[position_entry].miss_waiting &
    !entries[position_entry].written)) &
  (release_entry = ENTRY_COUNT |
   (entries[release_entry].in_use & !entries[release_entry].miss_waiting &
    !entries[release_entry].release_arrived)) &
  (!result_credit | result_credits < RESULT_CREDITS) &
  (!miss_credit | miss_credits < MISS_CREDITS)
==>
var
  old_write: tag_write;
  old_replay: replay_register;
  write_next: tag_write;
  compare_next: operation;
  read_next: operation;
  op: operation;
  data: set_word;
  entry: entry_index;
  way: way_index;
  match: 0..WAY_COUNT;
  victim: 0..WAY_COUNT;
  free: 0..ENTRY_COUNT;
  found: boolean;
  send: boolean;
  failed: boolean;
  squash: boolean;
  fifo_failed: boolean;
  replay_issued: boolean;
  wake_event: boolean;
  head: result_entry;
  reference: reference_value;
begin
  old_write := write_stage;
  old_replay := replay;
  undefine write_next;
  write_next.valid := false;
  squash := false;
  fifo_failed := false;
  replay_issued := false;
  wake_event := false;

  -- decide result send on registered state
  send := result_count > 0 & result_credits > 0 &
          position_entry = ENTRY_COUNT & head_ready();

  -- send one miss
  if miss_credits > 0 then
    found := false;
    for e: entry_index do
      if !found & entries[e].in_use & entries[e].miss_waiting then
        entries[e].miss_waiting := false;
        miss_credits := miss_credits - 1;
        found := true;
      end;
    end;
  end;

  -- compare stage
  op := compare_stage;
  if op.kind != NONE then
    assert op.data = current_set(op.set) "compare stage misses a newer set";
  end;

  if op.kind = RELEASE then
    entry := op.entry;
    way := entries[entry].way;
    assert op.data[way].state = PENDING & op.data[way].entry = entry
      "release does not find its pending way";

    data := op.data;
    undefine data[way];
    data[way].state := VALID;
    data[way].key := entries[entry].key;
    data[way].reference := entries[entry].reference;
    write_next.valid := true;
    write_next.release := true;
    write_next.entry := entry;
    write_next.set := op.set;
    write_next.data := data;

  elsif op.kind = LOOKUP then
    data := op.data;
    failed := false;

    -- find matching way
    match := WAY_COUNT;
    for w: way_index do
      if data[w].state != INVALID & data[w].key = op.request.key then
        assert match = WAY_COUNT "vertex held in two ways";
        match := w;
      end;
    end;

    if result_count = QUEUE_DEPTH then
      failed := true;

    elsif match != WAY_COUNT & data[match].state = VALID then
      push_result(op.set, match, true, data[match].reference, 0, op.request);

    elsif match != WAY_COUNT then
      entry := data[match].entry;
      assert entries[entry].in_use & !entries[entry].released
        "merge into an entry that is not pending";
      entries[entry].waiting := entries[entry].waiting + 1;
      push_result(op.set, match, false, 0, entry, op.request);

    else
      -- pick victim way and free entry
      victim := WAY_COUNT;
      for w: way_index do
        if victim = WAY_COUNT & data[w].state = INVALID then
          victim := w;
        end;
      end;
      for w: way_index do
        if victim = WAY_COUNT & data[w].state = VALID & in_flight[op.set][w] = 0 then
          victim := w;
        end;
      end;
      free := ENTRY_COUNT;
      for e: entry_index do
        if free = ENTRY_COUNT & !entries[e].in_use then
          free := e;
        end;
      end;

      if victim = WAY_COUNT | free = ENTRY_COUNT then
        failed := true;
      else
        assert in_flight[op.set][victim] = 0 & queued_on_way(op.set, victim) = 0
          "way with an in-flight result overwritten";

        -- evict and allocate
        if data[victim].state = VALID then
          undefine key_reference[data[victim].key];
        end;
        undefine data_ram[op.set][victim];
        entries[free].in_use := true;
        entries[free].set := op.set;
        entries[free].way := victim;
        entries[free].key := op.request.key;
        entries[free].waiting := 1;
        entries[free].miss_waiting := true;
        entries[free].written := false;
        entries[free].release_waiting := false;
        entries[free].released := false;
        entries[free].release_arrived := false;

        undefine data[victim];
        data[victim].state := PENDING;
        data[victim].key := op.request.key;
        data[victim].entry := free;
        write_next.valid := true;
        write_next.release := false;
        write_next.set := op.set;
        write_next.data := data;
        push_result(op.set, victim, false, 0, free, op.request);
      end;
    end;

    -- retire or move to replay
    -- A failed lookup cancels the younger lookups behind it. They are still
    -- in the FIFO and issue again, so results keep request order.
    if failed then
      squash := true;
      if op.source = FROM_FIFO then
        pop_fifo();
        fifo_issued := 0;
        replay.valid := true;
        replay.request := op.request;
        fifo_failed := true;
      end;
      replay.in_flight := false;
    else
      if op.source = FROM_FIFO then
        pop_fifo();
        fifo_issued := fifo_issued - 1;
      else
        undefine replay;
        replay.valid := false;
        replay.in_flight := false;
      end;
    end;
  end;

  -- tag write
  if old_write.valid then
    tag_ram[old_write.set] := old_write.data;
    if old_write.release then
      entries[old_write.entry].released := true;
      wake_event := true;
    end;
  end;

  -- issue, the port is free only without a write
  clear_operation(read_next);
  if !old_write.valid then
    found := false;
    for e: entry_index do
      if !found & entries[e].in_use & entries[e].release_waiting then
        entries[e].release_waiting := false;
        read_next.kind := RELEASE;
        read_next.entry := e;
        read_next.set := entries[e].set;
        read_next.data := tag_ram[entries[e].set];
        found := true;
      end;
    end;

    if !found & old_replay.valid & !old_replay.in_flight & replay_wake then
      read_next.kind := LOOKUP;
      read_next.source := FROM_REPLAY;
      read_next.request := old_replay.request;
      read_next.set := set_of(old_replay.request.key);
      read_next.data := tag_ram[read_next.set];
      replay.in_flight := true;
      replay_issued := true;
      found := true;
    end;

    if !found & !old_replay.valid & !squash & fifo_issued < fifo_count then
      read_next.kind := LOOKUP;
      read_next.source := FROM_FIFO;
      read_next.request := fifo[fifo_issued];
      read_next.set := set_of(fifo[fifo_issued].key);
      read_next.data := tag_ram[read_next.set];
      fifo_issued := fifo_issued + 1;
    end;
  end;

  -- read stage to compare stage with set bypass
  compare_next := read_stage;
  if read_stage.kind = LOOKUP & read_stage.source = FROM_FIFO & squash then
    clear_operation(compare_next);
  elsif read_stage.kind != NONE then
    if write_next.valid & write_next.set = read_stage.set then
      compare_next.data := write_next.data;
    elsif old_write.valid & old_write.set = read_stage.set then
      compare_next.data := old_write.data;
    end;
  end;

  read_stage := read_next;
  compare_stage := compare_next;
  write_stage := write_next;

  -- send result at the queue head
  if send then
    head := result_queue[0];
    assert head.order = 0 "result leaves out of request order";
    assert !isundefined(data_ram[head.set][head.way]) &
           data_ram[head.set][head.way] = head.key
      "result leaves without its vertex's position";

    if head.hit then
      reference := head.reference;
    else
      assert !isundefined(entries[head.entry].reference)
        "result leaves without its vertex's reference";
      reference := entries[head.entry].reference;
    end;
    assert !isundefined(key_reference[head.key]) & reference = key_reference[head.key]
      "result leaves without its vertex's reference";

    in_flight[head.set][head.way] := in_flight[head.set][head.way] - 1;
    if !head.hit then
      entry := head.entry;
      entries[entry].waiting := entries[entry].waiting - 1;
      if entries[entry].waiting = 0 then
        free_entry(entry);
      end;
    end;

    for i: 0..QUEUE_DEPTH - 2 do
      result_queue[i] := result_queue[i + 1];
    end;
    undefine result_queue[QUEUE_DEPTH - 1];
    result_count := result_count - 1;
    result_credits := result_credits - 1;
    lower_orders();

    if WAKE_ON_RESULT then
      wake_event := true;
    end;
  end;

  -- replay wake, kept clear while the register is empty
  if fifo_failed then
    replay_wake := wake_event;
  elsif replay.valid then
    replay_wake := (replay_wake & !replay_issued) | wake_event;
  else
    replay_wake := false;
  end;

  -- position from the writer
  if position_entry != ENTRY_COUNT then
    entry := position_entry;
    for i: 0..QUEUE_DEPTH - 1 do
      if i < result_count & result_queue[i].key != entries[entry].key &
         result_queue[i].set = entries[entry].set & result_queue[i].way = entries[entry].way then
        error "position overwrites a way that another vertex's result still reads";
      end;
    end;
    data_ram[entries[entry].set][entries[entry].way] := entries[entry].key;
    entries[entry].written := true;
  end;

  -- release from the writer
  if release_entry != ENTRY_COUNT then
    entry := release_entry;
    reference := fresh_reference();
    entries[entry].reference := reference;
    entries[entry].release_waiting := true;
    entries[entry].release_arrived := true;
    key_reference[entries[entry].key] := reference;
  end;

  -- credits
  if result_credit then
    result_credits := result_credits + 1;
  end;
  if miss_credit then
    miss_credits := miss_credits + 1;
  end;

  -- new request
  if new_key != KEY_COUNT then
    fifo[fifo_count].key := new_key;
    fifo[fifo_count].order := fifo_count + result_count + (replay.valid ? 1 : 0);
    fifo_count := fifo_count + 1;
  end;
end;
end;


-- Ownership and data

invariant "tables agree with the result queue and the tag set"
  tables_consistent();

-- Release storm

invariant "every arrived release is waiting, in the pipeline or done"
  forall e: entry_index do
    (entries[e].in_use & entries[e].release_arrived) ->
      (entries[e].release_waiting | entries[e].released |
       (read_stage.kind = RELEASE & read_stage.entry = e) |
       (compare_stage.kind = RELEASE & compare_stage.entry = e) |
       (write_stage.valid & write_stage.release & write_stage.entry = e))
  end;
