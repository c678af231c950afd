-- Lookup protocol of one port at message level, with two partitions

const
  INFLIGHT: 2;
  QUEUE_DEPTH: 1;
  RESP_CREDITS: 1;
  VERIFY_DEPTH: 1;
  SLOTS: 3;
  ACTIONS: 2;
  WRITE_BUDGET: 2;
  ECC_ERRORS: true;

  -- Switches for the seeded faults. Every one is true in the committed model.
  VERIFY_ROOM_CHECK: true;
  SOFTWARE_FENCE: true;
  FENCE_AFTER_WRITE: true;
  DELETE_FENCE: true;

type
  Index: 0..INFLIGHT-1;
  Count: 0..INFLIGHT;
  Part: 0..1;
  Slot: 0..SLOTS-1;
  Key: 0..2;
  Entry: 0..1;
  Action: 0..ACTIONS-1;
  Mask: array [Slot] of boolean;
  Sequence: 0..2*INFLIGHT-1;

  LookupState: enum {FREE, NEW, HASH, QUEUED, VERIFY, RETRY, DONE};

  Lookup: record
    state: LookupState;
    key: Key;
    sequence: Sequence;
    mask: Mask;
    uncorrectable: boolean;
    slot: Slot;
    more: boolean;
    hit: boolean;
    action: Action;
    miss_allowed: boolean;
    action_allowed: array [Action] of boolean;
  end;

  HashRequest: record id: Index; mask: Mask; end;
  HashResponse: record id: Index; hit: boolean; slot: Slot; more: boolean; pointer: Entry; end;
  VerifyRequest: record id: Index; pointer: Entry; key: Key; end;
  VerifyResponse: record id: Index; hit: boolean; uncorrectable: boolean; action: Action; end;
  Pending: record id: Index; pointer: Entry; end;

  HashRequestQueue: record count: 0..QUEUE_DEPTH; item: array [0..QUEUE_DEPTH-1] of HashRequest; end;
  VerifyRequestQueue: record count: 0..QUEUE_DEPTH; item: array [0..QUEUE_DEPTH-1] of VerifyRequest; end;
  HashResponseSlots: record count: 0..RESP_CREDITS; item: array [0..RESP_CREDITS-1] of HashResponse; end;
  VerifyResponseSlots: record count: 0..RESP_CREDITS; item: array [0..RESP_CREDITS-1] of VerifyResponse; end;
  VerifyQueue: record count: 0..VERIFY_DEPTH; item: array [0..VERIFY_DEPTH-1] of Pending; end;
  RetryQueue: record count: Count; item: array [Index] of Index; end;

  TableSlot: record valid: boolean; pointer: Entry; end;

var
  -- top: in-flight store of the port
  lookup: array [Index] of Lookup;
  alloc_index: Index;
  retire_index: Index;
  in_flight: Count;
  new_count: Count;
  issue_index: Index;
  retire_sequence: Sequence;
  verify_queue: VerifyQueue;
  retry_queue: RetryQueue;

  -- top: credit counters and response slots
  hash_credit: array [Part] of 0..QUEUE_DEPTH;
  verify_credit: array [Part] of 0..QUEUE_DEPTH;
  hash_slots: array [Part] of HashResponseSlots;
  verify_slots: array [Part] of VerifyResponseSlots;

  -- partitions: request queues and response credits
  hash_queue: array [Part] of HashRequestQueue;
  verify_request_queue: array [Part] of VerifyRequestQueue;
  hash_response_credit: array [Part] of 0..RESP_CREDITS;
  verify_response_credit: array [Part] of 0..RESP_CREDITS;

  -- tables: the bucket of keys 0 and 1 in partition 0, entry e in partition e
  bucket: array [Slot] of TableSlot;
  action: array [Entry] of Action;
  writes_left: 0..WRITE_BUDGET;
  move_state: enum {IDLE, ISSUED, FENCED};
  move_from: Slot;
  move_to: Slot;
  fence: array [Index] of boolean;
  entry_fence: array [Entry] of array [Index] of boolean;

-- Keys 0 and 1 have the same bucket and digest, so every valid slot is a
-- digest match for both. Key 2 hashes to the empty bucket of partition 1.
function hash_part(k: Key): Part;
begin
  if k = 2 then return 1; else return 0; endif;
end;

function key_present(k: Key): boolean;
begin
  if k = 2 then return false; endif;
  for s: Slot do
    if bucket[s].valid & bucket[s].pointer = k then return true; endif;
  endfor;
  return false;
end;

-- Add what the current table gives to the results allowed for each lookup
-- still searching.
procedure record_table();
begin
  for i: Index do
    if lookup[i].state != FREE & lookup[i].state != DONE then
      if key_present(lookup[i].key) then
        lookup[i].action_allowed[action[lookup[i].key]] := true;
      else
        lookup[i].miss_allowed := true;
      endif;
    endif;
  endfor;
end;

procedure take_fence();
begin
  for i: Index do
    fence[i] := lookup[i].state != FREE;
  endfor;
end;

function fence_clear(): boolean;
begin
  for i: Index do
    if fence[i] then return false; endif;
  endfor;
  return true;
end;

function entry_free(e: Entry): boolean;
begin
  if key_present(e) then return false; endif;
  if !DELETE_FENCE then return true; endif;
  for i: Index do
    if entry_fence[e][i] then return false; endif;
  endfor;
  return true;
end;

procedure complete(i: Index; hit: boolean; a: Action);
begin
  lookup[i].state := DONE;
  lookup[i].hit := hit;
  if hit then lookup[i].action := a; else undefine lookup[i].action; endif;
  undefine lookup[i].slot;
  undefine lookup[i].more;
end;

procedure send_hash(i: Index);
var p: Part;
begin
  p := hash_part(lookup[i].key);
  if hash_queue[p].count = QUEUE_DEPTH then error "hash request without queue room"; endif;
  hash_queue[p].item[hash_queue[p].count].id := i;
  hash_queue[p].item[hash_queue[p].count].mask := lookup[i].mask;
  hash_queue[p].count := hash_queue[p].count + 1;
  hash_credit[p] := hash_credit[p] - 1;
  lookup[i].state := HASH;
end;

function occurrences(i: Index): 0..16;
var n: 0..16;
begin
  n := 0;
  for p: Part do
    for j: 0..QUEUE_DEPTH-1 do
      if j < hash_queue[p].count & hash_queue[p].item[j].id = i then n := n + 1; endif;
      if j < verify_request_queue[p].count & verify_request_queue[p].item[j].id = i then n := n + 1; endif;
    endfor;
    for j: 0..RESP_CREDITS-1 do
      if j < hash_slots[p].count & hash_slots[p].item[j].id = i then n := n + 1; endif;
      if j < verify_slots[p].count & verify_slots[p].item[j].id = i then n := n + 1; endif;
    endfor;
  endfor;
  for j: 0..VERIFY_DEPTH-1 do
    if j < verify_queue.count & verify_queue.item[j].id = i then n := n + 1; endif;
  endfor;
  for j: Index do
    if j < retry_queue.count & retry_queue.item[j] = i then n := n + 1; endif;
  endfor;
  return n;
end;

startstate "reset"
begin
  for i: Index do
    lookup[i].state := FREE;
    fence[i] := false;
    for e: Entry do entry_fence[e][i] := false; endfor;
  endfor;
  alloc_index := 0;
  retire_index := 0;
  issue_index := 0;
  in_flight := 0;
  new_count := 0;
  retire_sequence := 0;
  verify_queue.count := 0;
  retry_queue.count := 0;
  for p: Part do
    hash_credit[p] := QUEUE_DEPTH;
    verify_credit[p] := QUEUE_DEPTH;
    hash_slots[p].count := 0;
    verify_slots[p].count := 0;
    hash_queue[p].count := 0;
    verify_request_queue[p].count := 0;
    hash_response_credit[p] := RESP_CREDITS;
    verify_response_credit[p] := RESP_CREDITS;
  endfor;

  -- slot 0 holds key 1, slot 1 holds key 0
  bucket[0].valid := true;
  bucket[0].pointer := 1;
  bucket[1].valid := true;
  bucket[1].pointer := 0;
  for s: Slot do
    if s > 1 then bucket[s].valid := false; endif;
  endfor;
  for e: Entry do action[e] := 0; endfor;
  writes_left := WRITE_BUDGET;
  move_state := IDLE;
end;

-- Accept and first hash trip

ruleset k: Key do
  rule "accept"
    in_flight < INFLIGHT
  ==>
  begin
    lookup[alloc_index].state := NEW;
    lookup[alloc_index].key := k;
    lookup[alloc_index].sequence := (retire_sequence + in_flight) % (2*INFLIGHT);
    for s: Slot do lookup[alloc_index].mask[s] := false; endfor;
    lookup[alloc_index].uncorrectable := false;
    lookup[alloc_index].miss_allowed := false;
    for a: Action do lookup[alloc_index].action_allowed[a] := false; endfor;
    record_table();
    alloc_index := (alloc_index + 1) % INFLIGHT;
    in_flight := in_flight + 1;
    new_count := new_count + 1;
  end;
endruleset;

rule "issue retry"
  retry_queue.count > 0 & hash_credit[hash_part(lookup[retry_queue.item[0]].key)] > 0
==>
begin
  send_hash(retry_queue.item[0]);
  for j: Index do
    if j + 1 < retry_queue.count then retry_queue.item[j] := retry_queue.item[j + 1]; endif;
  endfor;
  retry_queue.count := retry_queue.count - 1;
  undefine retry_queue.item[retry_queue.count];
end;

rule "issue new"
  retry_queue.count = 0 & new_count > 0 & hash_credit[hash_part(lookup[issue_index].key)] > 0
==>
begin
  send_hash(issue_index);
  issue_index := (issue_index + 1) % INFLIGHT;
  new_count := new_count - 1;
end;

-- Hash bank

ruleset p: Part do
  rule "hash bank"
    hash_queue[p].count > 0 & hash_response_credit[p] > 0
  ==>
  var request: HashRequest;
      response: HashResponse;
      matches: 0..SLOTS;
  begin
    request := hash_queue[p].item[0];
    for j: 0..QUEUE_DEPTH-1 do
      if j + 1 < hash_queue[p].count then hash_queue[p].item[j] := hash_queue[p].item[j + 1]; endif;
    endfor;
    hash_queue[p].count := hash_queue[p].count - 1;
    undefine hash_queue[p].item[hash_queue[p].count];

    -- Every credit returns in the step that frees it. The top may use it
    -- later, so this covers any delay of the credit pulse.
    if hash_credit[p] = QUEUE_DEPTH then error "hash queue credit above QUEUE_DEPTH"; endif;
    hash_credit[p] := hash_credit[p] + 1;

    undefine response;
    response.id := request.id;
    response.hit := false;
    matches := 0;
    if p = 0 then
      for s: Slot do
        if bucket[s].valid & !request.mask[s] then
          if matches = 0 then
            response.hit := true;
            response.slot := s;
            response.pointer := bucket[s].pointer;
          endif;
          matches := matches + 1;
        endif;
      endfor;
    endif;
    if response.hit then response.more := matches > 1; endif;

    if hash_slots[p].count = RESP_CREDITS then error "hash response with no free slot"; endif;
    hash_slots[p].item[hash_slots[p].count] := response;
    hash_slots[p].count := hash_slots[p].count + 1;
    hash_response_credit[p] := hash_response_credit[p] - 1;
  end;

  -- The top takes a hash response only while the verify queue has room.
  rule "take hash response"
    hash_slots[p].count > 0 & (verify_queue.count < VERIFY_DEPTH | !VERIFY_ROOM_CHECK)
  ==>
  var response: HashResponse;
      i: Index;
  begin
    response := hash_slots[p].item[0];
    for j: 0..RESP_CREDITS-1 do
      if j + 1 < hash_slots[p].count then hash_slots[p].item[j] := hash_slots[p].item[j + 1]; endif;
    endfor;
    hash_slots[p].count := hash_slots[p].count - 1;
    undefine hash_slots[p].item[hash_slots[p].count];
    if hash_response_credit[p] = RESP_CREDITS then error "hash response credit above RESP_CREDITS"; endif;
    hash_response_credit[p] := hash_response_credit[p] + 1;

    i := response.id;
    if lookup[i].state != HASH then error "hash response for a lookup not waiting for one"; endif;
    if response.hit then
      if verify_queue.count = VERIFY_DEPTH then error "hash hit with no room in the verify queue"; endif;
      verify_queue.item[verify_queue.count].id := i;
      verify_queue.item[verify_queue.count].pointer := response.pointer;
      verify_queue.count := verify_queue.count + 1;
      lookup[i].slot := response.slot;
      lookup[i].more := response.more;
      lookup[i].state := QUEUED;
    else
      complete(i, false, 0);
    endif;
  end;
endruleset;

-- Verify trip

rule "issue verify"
  verify_queue.count > 0 & verify_credit[verify_queue.item[0].pointer] > 0
==>
var head: Pending;
    p: Part;
begin
  head := verify_queue.item[0];
  for j: 0..VERIFY_DEPTH-1 do
    if j + 1 < verify_queue.count then verify_queue.item[j] := verify_queue.item[j + 1]; endif;
  endfor;
  verify_queue.count := verify_queue.count - 1;
  undefine verify_queue.item[verify_queue.count];

  p := head.pointer;
  if verify_request_queue[p].count = QUEUE_DEPTH then error "verify request without queue room"; endif;
  verify_request_queue[p].item[verify_request_queue[p].count].id := head.id;
  verify_request_queue[p].item[verify_request_queue[p].count].pointer := head.pointer;
  verify_request_queue[p].item[verify_request_queue[p].count].key := lookup[head.id].key;
  verify_request_queue[p].count := verify_request_queue[p].count + 1;
  verify_credit[p] := verify_credit[p] - 1;
  lookup[head.id].state := VERIFY;
end;

ruleset p: Part; uncorrectable: boolean do
  rule "key-store bank"
    verify_request_queue[p].count > 0 & verify_response_credit[p] > 0 & (ECC_ERRORS | !uncorrectable)
  ==>
  var request: VerifyRequest;
      response: VerifyResponse;
  begin
    request := verify_request_queue[p].item[0];
    for j: 0..QUEUE_DEPTH-1 do
      if j + 1 < verify_request_queue[p].count then
        verify_request_queue[p].item[j] := verify_request_queue[p].item[j + 1];
      endif;
    endfor;
    verify_request_queue[p].count := verify_request_queue[p].count - 1;
    undefine verify_request_queue[p].item[verify_request_queue[p].count];
    if verify_credit[p] = QUEUE_DEPTH then error "verify queue credit above QUEUE_DEPTH"; endif;
    verify_credit[p] := verify_credit[p] + 1;

    undefine response;
    response.id := request.id;
    response.uncorrectable := uncorrectable;
    response.hit := !uncorrectable & request.key = request.pointer;
    if response.hit then response.action := action[request.pointer]; endif;

    if verify_slots[p].count = RESP_CREDITS then error "verify response with no free slot"; endif;
    verify_slots[p].item[verify_slots[p].count] := response;
    verify_slots[p].count := verify_slots[p].count + 1;
    verify_response_credit[p] := verify_response_credit[p] - 1;
  end;
endruleset;

ruleset p: Part do
  rule "take verify response"
    verify_slots[p].count > 0
  ==>
  var response: VerifyResponse;
      i: Index;
  begin
    response := verify_slots[p].item[0];
    for j: 0..RESP_CREDITS-1 do
      if j + 1 < verify_slots[p].count then verify_slots[p].item[j] := verify_slots[p].item[j + 1]; endif;
    endfor;
    verify_slots[p].count := verify_slots[p].count - 1;
    undefine verify_slots[p].item[verify_slots[p].count];
    if verify_response_credit[p] = RESP_CREDITS then error "verify response credit above RESP_CREDITS"; endif;
    verify_response_credit[p] := verify_response_credit[p] + 1;

    i := response.id;
    if lookup[i].state != VERIFY then error "verify response for a lookup not waiting for one"; endif;
    if response.uncorrectable then lookup[i].uncorrectable := true; endif;
    if response.hit then
      complete(i, true, response.action);
    elsif lookup[i].more then
      lookup[i].mask[lookup[i].slot] := true;
      undefine lookup[i].slot;
      undefine lookup[i].more;
      if retry_queue.count = INFLIGHT then error "retry queue overflow"; endif;
      retry_queue.item[retry_queue.count] := i;
      retry_queue.count := retry_queue.count + 1;
      lookup[i].state := RETRY;
    else
      complete(i, false, 0);
    endif;
  end;
endruleset;

-- Retire in allocation order

rule "retire"
  in_flight > 0 & lookup[retire_index].state = DONE
==>
begin
  if lookup[retire_index].sequence != retire_sequence then error "result out of order"; endif;
  if lookup[retire_index].hit then
    if !lookup[retire_index].action_allowed[lookup[retire_index].action] then
      error "hit with an action that the table never gave this key";
    endif;
  else
    if !lookup[retire_index].miss_allowed & !lookup[retire_index].uncorrectable then
      error "miss of a key that was present in every table state";
    endif;
  endif;

  undefine lookup[retire_index];
  lookup[retire_index].state := FREE;
  fence[retire_index] := false;
  for e: Entry do entry_fence[e][retire_index] := false; endfor;
  retire_index := (retire_index + 1) % INFLIGHT;
  retire_sequence := (retire_sequence + 1) % (2*INFLIGHT);
  in_flight := in_flight - 1;
end;

-- Table writes by software

ruleset s: Slot; e: Entry do
  rule "insert key"
    writes_left > 0 & move_state = IDLE & !bucket[s].valid & !key_present(e)
  ==>
  begin
    bucket[s].valid := true;
    bucket[s].pointer := e;
    writes_left := writes_left - 1;
    record_table();
  end;
endruleset;

-- A deleted key's entry is rewritten only after a fence that started after
-- the delete, because a lookup may still hold its pointer.
ruleset s: Slot do
  rule "delete key"
    writes_left > 0 & move_state = IDLE & bucket[s].valid
  ==>
  begin
    for i: Index do
      entry_fence[bucket[s].pointer][i] := lookup[i].state != FREE;
    endfor;
    bucket[s].valid := false;
    undefine bucket[s].pointer;
    writes_left := writes_left - 1;
    record_table();
  end;
endruleset;

ruleset e: Entry; a: Action do
  rule "rewrite action"
    writes_left > 0 & action[e] != a & (key_present(e) | entry_free(e))
  ==>
  begin
    action[e] := a;
    writes_left := writes_left - 1;
    record_table();
  end;
endruleset;

-- A move writes the new slot, waits for the fence and clears the old slot.
-- The slot write travels on the configuration bus, so it is issued and
-- applied in two steps, and lookups may be accepted in between.
ruleset source: Slot; target: Slot do
  rule "move: issue new slot"
    writes_left > 0 & move_state = IDLE & source != target & bucket[source].valid & !bucket[target].valid
  ==>
  begin
    move_from := source;
    move_to := target;
    move_state := ISSUED;
    writes_left := writes_left - 1;
    if !FENCE_AFTER_WRITE then take_fence(); endif;
  end;
endruleset;

rule "move: apply new slot"
  move_state = ISSUED
==>
begin
  bucket[move_to] := bucket[move_from];
  if FENCE_AFTER_WRITE then take_fence(); endif;
  move_state := FENCED;
  record_table();
end;

rule "move: clear old slot"
  move_state = FENCED & (fence_clear() | !SOFTWARE_FENCE)
==>
begin
  bucket[move_from].valid := false;
  undefine bucket[move_from].pointer;
  undefine move_from;
  undefine move_to;
  for i: Index do fence[i] := false; endfor;
  move_state := IDLE;
  record_table();
end;

-- Properties

invariant "ownership: an index is in at most one queue, slot or channel"
  forall i: Index do
    occurrences(i) = (lookup[i].state = FREE | lookup[i].state = NEW | lookup[i].state = DONE ? 0 : 1)
  endforall;

invariant "ownership: the in-flight entries are the allocated ones"
  forall i: Index do
    (lookup[i].state = FREE) = (((i + INFLIGHT - retire_index) % INFLIGHT) >= in_flight)
  endforall;

invariant "credits: hash queue counter and queue add up"
  forall p: Part do
    hash_credit[p] + hash_queue[p].count = QUEUE_DEPTH
  endforall;

invariant "credits: verify queue counter and queue add up"
  forall p: Part do
    verify_credit[p] + verify_request_queue[p].count = QUEUE_DEPTH
  endforall;

invariant "credits: response counters and slots add up"
  forall p: Part do
    hash_response_credit[p] + hash_slots[p].count = RESP_CREDITS
    & verify_response_credit[p] + verify_slots[p].count = RESP_CREDITS
  endforall;

liveness "every accepted lookup can retire"
  in_flight = 0;
