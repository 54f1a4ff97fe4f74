-- Top and bank messages

const
  -- sizes
  BANK_COUNT: 2;
  KEY_COUNT: 3;
  VERTEX_COUNT: 2;
  WINDOW_DEPTH: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 1;
  QUEUE_DEPTH: 2;
  REQUEST_CREDITS: 2;
  RESULT_CREDITS: 2;
  MISS_CREDITS: 1;

  AXI_DEPTH: BANK_COUNT * ENTRY_COUNT;
  WRITER_DEPTH: 2 * ENTRY_COUNT;
  REFERENCE_COUNT: KEY_COUNT;

type
  bank_index: 0..BANK_COUNT - 1;
  key_value: 0..KEY_COUNT - 1;
  vertex_index: 0..VERTEX_COUNT - 1;
  rank_value: 0..VERTEX_COUNT - 1;
  way_index: 0..WAY_COUNT - 1;
  entry_index: 0..ENTRY_COUNT - 1;
  reference_value: 0..REFERENCE_COUNT - 1;
  in_flight_count: 0..QUEUE_DEPTH;

  way_state: enum { INVALID, PENDING, VALID };

  way_word: record
    state: way_state;
    key: key_value;
    reference: reference_value;
    entry: entry_index;
  end;

  pending_entry: record
    in_use: boolean;
    way: way_index;
    key: key_value;
    waiting: in_flight_count;
    miss_waiting: boolean;
    written: boolean;
    released: boolean;
    reference: reference_value;
  end;

  -- key is carried for the checks only
  queued_result: record
    way: way_index;
    hit: boolean;
    reference: reference_value;
    entry: entry_index;
    key: key_value;
  end;

  bank_state: record
    ways: array [way_index] of way_word;
    data: array [way_index] of key_value;
    in_flight: array [way_index] of in_flight_count;
    entries: array [entry_index] of pending_entry;
    queue: array [0..QUEUE_DEPTH - 1] of queued_result;
    queue_count: 0..QUEUE_DEPTH;
    requests: array [0..REQUEST_CREDITS - 1] of key_value;
    request_count: 0..REQUEST_CREDITS;
    result_credits: 0..RESULT_CREDITS;
    miss_credits: 0..MISS_CREDITS;
  end;

  vertex: record
    key: key_value;
    rank: rank_value;
  end;

  triangle: array [vertex_index] of vertex;

  writer_kind: enum { POSITION, RELEASE };

  writer_message: record
    kind: writer_kind;
    entry: entry_index;
    position: key_value;
    reference: reference_value;
  end;

  axi_write: record
    bank: bank_index;
    entry: entry_index;
    reference: reference_value;
  end;

  returned_result: record
    position: key_value;
    reference: reference_value;
    key: key_value;
  end;

var
  banks: array [bank_index] of bank_state;

  -- triangle window and request credits
  window: array [0..WINDOW_DEPTH - 1] of triangle;
  window_count: 0..WINDOW_DEPTH;
  request_credits: array [bank_index] of 0..REQUEST_CREDITS;
  request_credit_flight: array [bank_index] of 0..REQUEST_CREDITS;

  -- miss queues, dispatch and shader
  miss_queue: array [bank_index] of record valid: boolean; entry: entry_index; end;
  miss_credit_flight: array [bank_index] of 0..MISS_CREDITS;
  shader: array [bank_index] of array [entry_index] of key_value;

  -- writer, AXI writes in response order
  writer_channel: array [bank_index] of record
    messages: array [0..WRITER_DEPTH - 1] of writer_message;
    count: 0..WRITER_DEPTH;
  end;
  axi: array [0..AXI_DEPTH - 1] of axi_write;
  axi_count: 0..AXI_DEPTH;

  -- return buffers
  return_buffer: array [bank_index] of record
    results: array [0..RESULT_CREDITS - 1] of returned_result;
    count: 0..RESULT_CREDITS;
  end;
  result_credit_flight: array [bank_index] of 0..RESULT_CREDITS;

  -- reference of each vertex that has one
  key_reference: array [key_value] of reference_value;


-- Keys 0 and 1 share bank 0, key 2 has bank 1 to itself
function bank_of(key: key_value): bank_index;
begin
  return (key = KEY_COUNT - 1) ? 1 : 0;
end;

function fresh_reference(): reference_value;
var
  used: boolean;
begin
  for r: reference_value do
    used := false;
    for k: key_value do
      if !isundefined(key_reference[k]) & key_reference[k] = r then
        used := true;
      end;
    end;
    if !used then
      return r;
    end;
  end;
  error "no free reference";
end;

function lookups_in_bank(tri: triangle; bank: bank_index): 0..VERTEX_COUNT;
var
  count: 0..VERTEX_COUNT;
begin
  count := 0;
  for v: vertex_index do
    if bank_of(tri[v].key) = bank & tri[v].rank + 1 > count then
      count := tri[v].rank + 1;
    end;
  end;
  return count;
end;

function queued_on_way(b: bank_index; way: way_index): in_flight_count;
var
  count: in_flight_count;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < banks[b].queue_count & banks[b].queue[i].way = way then
      count := count + 1;
    end;
  end;
  return count;
end;

function head_ready(b: bank_index): boolean;
var
  entry: entry_index;
begin
  if banks[b].queue[0].hit then
    return true;
  end;
  entry := banks[b].queue[0].entry;
  return banks[b].entries[entry].released & banks[b].entries[entry].written;
end;

-- Return true if the lookup at the request FIFO head can go on now
function lookup_can_go(b: bank_index): boolean;
var
  key: key_value;
begin
  key := banks[b].requests[0];
  if banks[b].queue_count = QUEUE_DEPTH then
    return false;
  end;
  for w: way_index do
    if banks[b].ways[w].state != INVALID & banks[b].ways[w].key = key then
      return true;
    end;
  end;
  return (exists w: way_index do
            banks[b].ways[w].state = INVALID |
            (banks[b].ways[w].state = VALID & banks[b].in_flight[w] = 0)
          end) &
         (exists e: entry_index do !banks[b].entries[e].in_use end);
end;

procedure push_result(b: bank_index; way: way_index; hit: boolean;
                      reference: reference_value; entry: entry_index; key: key_value);
var
  slot: 0..QUEUE_DEPTH - 1;
begin
  assert banks[b].in_flight[way] + 1 <= QUEUE_DEPTH "in-flight count exceeds result queue depth";
  slot := banks[b].queue_count;
  undefine banks[b].queue[slot];
  banks[b].queue[slot].way := way;
  banks[b].queue[slot].hit := hit;
  if hit then
    banks[b].queue[slot].reference := reference;
  else
    banks[b].queue[slot].entry := entry;
  end;
  banks[b].queue[slot].key := key;
  banks[b].queue_count := slot + 1;
  banks[b].in_flight[way] := banks[b].in_flight[way] + 1;
end;

procedure push_writer(b: bank_index; message: writer_message);
begin
  if writer_channel[b].count = WRITER_DEPTH then
    error "writer channel overflow";
  end;
  writer_channel[b].messages[writer_channel[b].count] := message;
  writer_channel[b].count := writer_channel[b].count + 1;
end;

procedure free_entry(b: bank_index; e: entry_index);
begin
  undefine banks[b].entries[e];
  banks[b].entries[e].in_use := false;
end;


startstate "after tag clear"
begin
  for b: bank_index do
    undefine banks[b];
    for w: way_index do
      banks[b].ways[w].state := INVALID;
      banks[b].in_flight[w] := 0;
    end;
    for e: entry_index do
      free_entry(b, e);
      undefine shader[b][e];
    end;
    banks[b].queue_count := 0;
    banks[b].request_count := 0;
    banks[b].result_credits := RESULT_CREDITS;
    banks[b].miss_credits := MISS_CREDITS;

    request_credits[b] := REQUEST_CREDITS;
    request_credit_flight[b] := 0;
    undefine miss_queue[b];
    miss_queue[b].valid := false;
    miss_credit_flight[b] := 0;
    undefine writer_channel[b];
    writer_channel[b].count := 0;
    undefine return_buffer[b];
    return_buffer[b].count := 0;
    result_credit_flight[b] := 0;
  end;
  undefine window;
  window_count := 0;
  undefine axi;
  axi_count := 0;
  undefine key_reference;
end;


-- Rank each lookup within its bank, equal indices sharing one lookup
function make_triangle(key0: key_value; key1: key_value): triangle;
var
  tri: triangle;
  needed: array [bank_index] of 0..VERTEX_COUNT;
  b: bank_index;
begin
  tri[0].key := key0;
  tri[1].key := key1;
  for x: bank_index do
    needed[x] := 0;
  end;
  for v: vertex_index do
    b := bank_of(tri[v].key);
    if v = 1 & key1 = key0 then
      tri[1].rank := tri[0].rank;
    else
      tri[v].rank := needed[b];
      needed[b] := needed[b] + 1;
    end;
  end;
  return tri;
end;

-- Top: accept a triangle and send its lookups
ruleset key0: key_value; key1: key_value do
rule "accept triangle"
  window_count < WINDOW_DEPTH &
  forall x: bank_index do
    lookups_in_bank(make_triangle(key0, key1), x) <= request_credits[x]
  end
==>
var
  tri: triangle;
  b: bank_index;
begin
  tri := make_triangle(key0, key1);
  for v: vertex_index do
    if !(v = 1 & key1 = key0) then
      b := bank_of(tri[v].key);
      if banks[b].request_count = REQUEST_CREDITS then
        error "lookup reaches a full request FIFO";
      end;
      banks[b].requests[banks[b].request_count] := tri[v].key;
      banks[b].request_count := banks[b].request_count + 1;
      request_credits[b] := request_credits[b] - 1;
    end;
  end;
  window[window_count] := tri;
  window_count := window_count + 1;
end;
end;


ruleset b: bank_index do

-- Bank: lookup. A lookup that cannot go on waits at the FIFO head, which
-- stands for the replay register of the tag pipeline.
rule "bank takes lookup"
  banks[b].request_count > 0 & lookup_can_go(b)
==>
var
  key: key_value;
  match: 0..WAY_COUNT;
  victim: 0..WAY_COUNT;
  free: 0..ENTRY_COUNT;
  e: entry_index;
begin
  key := banks[b].requests[0];
  for i: 0..REQUEST_CREDITS - 2 do
    if i + 1 < banks[b].request_count then
      banks[b].requests[i] := banks[b].requests[i + 1];
    end;
  end;
  undefine banks[b].requests[REQUEST_CREDITS - 1];
  banks[b].request_count := banks[b].request_count - 1;
  request_credit_flight[b] := request_credit_flight[b] + 1;

  match := WAY_COUNT;
  for w: way_index do
    if banks[b].ways[w].state != INVALID & banks[b].ways[w].key = key then
      match := w;
    end;
  end;

  if match != WAY_COUNT & banks[b].ways[match].state = VALID then
    push_result(b, match, true, banks[b].ways[match].reference, 0, key);

  elsif match != WAY_COUNT then
    e := banks[b].ways[match].entry;
    banks[b].entries[e].waiting := banks[b].entries[e].waiting + 1;
    push_result(b, match, false, 0, e, key);

  else
    victim := WAY_COUNT;
    for w: way_index do
      if victim = WAY_COUNT & banks[b].ways[w].state = INVALID then
        victim := w;
      end;
    end;
    for w: way_index do
      if victim = WAY_COUNT & banks[b].ways[w].state = VALID & banks[b].in_flight[w] = 0 then
        victim := w;
      end;
    end;
    free := ENTRY_COUNT;
    for x: entry_index do
      if free = ENTRY_COUNT & !banks[b].entries[x].in_use then
        free := x;
      end;
    end;

    -- evict
    assert banks[b].in_flight[victim] = 0 &
           !(exists i: 0..QUEUE_DEPTH - 1 do
               i < banks[b].queue_count & banks[b].queue[i].way = victim end)
      "way with an in-flight result overwritten";
    if banks[b].ways[victim].state = VALID then
      undefine key_reference[banks[b].ways[victim].key];
    end;
    undefine banks[b].data[victim];

    -- allocate
    banks[b].entries[free].in_use := true;
    banks[b].entries[free].way := victim;
    banks[b].entries[free].key := key;
    banks[b].entries[free].waiting := 1;
    banks[b].entries[free].miss_waiting := true;
    banks[b].entries[free].written := false;
    banks[b].entries[free].released := false;
    undefine banks[b].ways[victim];
    banks[b].ways[victim].state := PENDING;
    banks[b].ways[victim].key := key;
    banks[b].ways[victim].entry := free;
    push_result(b, victim, false, 0, free, key);
  end;
end;

-- Bank: miss to the top's miss queue
ruleset e: entry_index do
rule "bank sends miss"
  banks[b].entries[e].in_use & banks[b].entries[e].miss_waiting &
  banks[b].miss_credits > 0
==>
begin
  if miss_queue[b].valid then
    error "miss reaches a full miss queue";
  end;
  banks[b].entries[e].miss_waiting := false;
  banks[b].miss_credits := banks[b].miss_credits - 1;
  miss_queue[b].valid := true;
  miss_queue[b].entry := e;
end;
end;

-- Top: dispatch to the shader
rule "dispatch"
  miss_queue[b].valid
==>
var
  e: entry_index;
begin
  e := miss_queue[b].entry;
  if !banks[b].entries[e].in_use | !isundefined(shader[b][e]) then
    error "dispatch of an entry that is not waiting for its miss";
  end;
  shader[b][e] := banks[b].entries[e].key;
  undefine miss_queue[b];
  miss_queue[b].valid := false;
  miss_credit_flight[b] := miss_credit_flight[b] + 1;
end;

rule "bank takes miss credit"
  miss_credit_flight[b] > 0
==>
begin
  if banks[b].miss_credits = MISS_CREDITS then
    error "miss credit beyond the miss queue depth";
  end;
  miss_credit_flight[b] := miss_credit_flight[b] - 1;
  banks[b].miss_credits := banks[b].miss_credits + 1;
end;

-- Top: shaded result in any order, position at once, write to AXI
ruleset e: entry_index do
rule "writer takes shaded result"
  !isundefined(shader[b][e])
==>
var
  message: writer_message;
  reference: reference_value;
begin
  if axi_count = AXI_DEPTH then
    error "AXI write queue overflow";
  end;
  reference := fresh_reference();
  key_reference[shader[b][e]] := reference;

  undefine message;
  message.kind := POSITION;
  message.entry := e;
  message.position := shader[b][e];
  push_writer(b, message);

  axi[axi_count].bank := b;
  axi[axi_count].entry := e;
  axi[axi_count].reference := reference;
  axi_count := axi_count + 1;
  undefine shader[b][e];
end;
end;

-- Bank: position or release from the writer, in arrival order
rule "bank takes writer message"
  writer_channel[b].count > 0
==>
var
  message: writer_message;
  e: entry_index;
  way: way_index;
begin
  message := writer_channel[b].messages[0];
  for i: 0..WRITER_DEPTH - 2 do
    writer_channel[b].messages[i] := writer_channel[b].messages[i + 1];
  end;
  undefine writer_channel[b].messages[WRITER_DEPTH - 1];
  writer_channel[b].count := writer_channel[b].count - 1;

  e := message.entry;
  if !banks[b].entries[e].in_use | banks[b].entries[e].miss_waiting then
    error "writer message for an entry without a miss";
  end;
  way := banks[b].entries[e].way;

  if message.kind = POSITION then
    if banks[b].entries[e].written then
      error "second position for one entry";
    end;
    if exists i: 0..QUEUE_DEPTH - 1 do
         i < banks[b].queue_count & banks[b].queue[i].way = way &
         banks[b].queue[i].key != banks[b].entries[e].key end then
      error "position overwrites a way that another vertex's result still reads";
    end;
    banks[b].data[way] := message.position;
    banks[b].entries[e].written := true;
  else
    if !banks[b].entries[e].written | banks[b].entries[e].released then
      error "release for an entry that is not written or already released";
    end;
    assert banks[b].ways[way].state = PENDING & banks[b].ways[way].entry = e
      "release does not find its pending way";
    undefine banks[b].ways[way];
    banks[b].ways[way].state := VALID;
    banks[b].ways[way].key := banks[b].entries[e].key;
    banks[b].ways[way].reference := message.reference;
    banks[b].entries[e].reference := message.reference;
    banks[b].entries[e].released := true;
  end;
end;

-- Bank: result at the queue head
rule "bank sends result"
  banks[b].queue_count > 0 & banks[b].result_credits > 0 & head_ready(b)
==>
var
  head: queued_result;
  reference: reference_value;
  e: entry_index;
begin
  head := banks[b].queue[0];
  if head.hit then
    reference := head.reference;
  else
    reference := banks[b].entries[head.entry].reference;
  end;
  assert !isundefined(banks[b].data[head.way]) & banks[b].data[head.way] = head.key
    "result leaves without its vertex's position";
  assert !isundefined(key_reference[head.key]) & reference = key_reference[head.key]
    "result leaves without its vertex's reference";

  if return_buffer[b].count = RESULT_CREDITS then
    error "result reaches a full return buffer";
  end;
  return_buffer[b].results[return_buffer[b].count].position := banks[b].data[head.way];
  return_buffer[b].results[return_buffer[b].count].reference := reference;
  return_buffer[b].results[return_buffer[b].count].key := head.key;
  return_buffer[b].count := return_buffer[b].count + 1;
  banks[b].result_credits := banks[b].result_credits - 1;

  banks[b].in_flight[head.way] := banks[b].in_flight[head.way] - 1;
  if !head.hit then
    e := head.entry;
    banks[b].entries[e].waiting := banks[b].entries[e].waiting - 1;
    if banks[b].entries[e].waiting = 0 then
      free_entry(b, e);
    end;
  end;
  for i: 0..QUEUE_DEPTH - 2 do
    banks[b].queue[i] := banks[b].queue[i + 1];
  end;
  undefine banks[b].queue[QUEUE_DEPTH - 1];
  banks[b].queue_count := banks[b].queue_count - 1;
end;

rule "bank takes result credit"
  result_credit_flight[b] > 0
==>
begin
  if banks[b].result_credits = RESULT_CREDITS then
    error "result credit beyond the return buffer depth";
  end;
  result_credit_flight[b] := result_credit_flight[b] - 1;
  banks[b].result_credits := banks[b].result_credits + 1;
end;

rule "top takes request credit"
  request_credit_flight[b] > 0
==>
begin
  if request_credits[b] = REQUEST_CREDITS then
    error "request credit beyond the request FIFO depth";
  end;
  request_credit_flight[b] := request_credit_flight[b] - 1;
  request_credits[b] := request_credits[b] + 1;
end;

end;


-- Top: AXI write response in order, then release
rule "AXI write response"
  axi_count > 0
==>
var
  write: axi_write;
  message: writer_message;
begin
  write := axi[0];
  for i: 0..AXI_DEPTH - 2 do
    axi[i] := axi[i + 1];
  end;
  undefine axi[AXI_DEPTH - 1];
  axi_count := axi_count - 1;

  undefine message;
  message.kind := RELEASE;
  message.entry := write.entry;
  message.reference := write.reference;
  push_writer(write.bank, message);
end;

-- Top: assemble the window head from the return buffers
rule "assemble triangle"
  window_count > 0 &
  forall x: bank_index do
    return_buffer[x].count >= lookups_in_bank(window[0], x)
  end
==>
var
  tri: triangle;
  b: bank_index;
  result: returned_result;
  taken: 0..VERTEX_COUNT;
begin
  tri := window[0];

  -- check each vertex at its bank and rank
  for v: vertex_index do
    b := bank_of(tri[v].key);
    result := return_buffer[b].results[tri[v].rank];
    assert result.key = tri[v].key "assembler takes another vertex's result";
    assert result.position = tri[v].key "triangle leaves with a wrong position";
  end;

  -- pop the buffers and return credits
  for x: bank_index do
    taken := lookups_in_bank(tri, x);
    for n: 1..VERTEX_COUNT do
      if n <= taken then
        for i: 0..RESULT_CREDITS - 1 do
          if i + 1 < RESULT_CREDITS then
            return_buffer[x].results[i] := return_buffer[x].results[i + 1];
          end;
        end;
        undefine return_buffer[x].results[RESULT_CREDITS - 1];
        return_buffer[x].count := return_buffer[x].count - 1;
      end;
    end;
    result_credit_flight[x] := result_credit_flight[x] + taken;
  end;

  for i: 0..WINDOW_DEPTH - 2 do
    window[i] := window[i + 1];
  end;
  undefine window[WINDOW_DEPTH - 1];
  window_count := window_count - 1;
end;


-- Credits

invariant "request credits conserved"
  forall b: bank_index do
    request_credits[b] + request_credit_flight[b] + banks[b].request_count = REQUEST_CREDITS
  end;

invariant "result credits conserved"
  forall b: bank_index do
    banks[b].result_credits + result_credit_flight[b] + return_buffer[b].count = RESULT_CREDITS
  end;

invariant "miss credits conserved"
  forall b: bank_index do
    banks[b].miss_credits + miss_credit_flight[b] + (miss_queue[b].valid ? 1 : 0) = MISS_CREDITS
  end;

-- Ownership

invariant "in-flight count equals queued results"
  forall b: bank_index do forall w: way_index do
    banks[b].in_flight[w] = queued_on_way(b, w)
  end end;

invariant "pending way belongs to its entry"
  forall b: bank_index do forall w: way_index do
    banks[b].ways[w].state = PENDING ->
      (banks[b].entries[banks[b].ways[w].entry].in_use &
       banks[b].entries[banks[b].ways[w].entry].way = w &
       !banks[b].entries[banks[b].ways[w].entry].released)
  end end;

-- Data

invariant "valid way holds its vertex's reference"
  forall b: bank_index do forall w: way_index do
    banks[b].ways[w].state = VALID ->
      (!isundefined(key_reference[banks[b].ways[w].key]) &
       key_reference[banks[b].ways[w].key] = banks[b].ways[w].reference)
  end end;
