-- In-flight pipeline of one lookup port, cycle by cycle, with two partitions

const
  INFLIGHT: 2;
  ISSUE_DEPTH: 1;
  QUEUE_DEPTH: 1;
  RESP_CREDITS: 1;
  VERIFY_DEPTH: 1;
  DRAIN_BOUND: 30;

  -- Switches for the seeded faults. Every one is true in the committed model.
  VERIFY_ROOM_CHECK: true;
  HASH_MISS_IN_FLOPS: true;
  CLEAR_AT_ACCEPT: true;

type
  Index: 0..INFLIGHT-1;
  Count: 0..INFLIGHT;
  Part: 0..1;
  Slot: 0..1;
  Sequence: 0..2*INFLIGHT-1;

  -- What the tables give a lookup. SLOTS is 2, so a lookup makes at most two
  -- verify trips. The first verify goes to the partition that the hash did
  -- not, the second to the same one.
  Outcome: enum {MISS, HIT, FALSE_MISS, FALSE_HIT, FALSE_THEN_GONE, ERROR_HIT, ERROR_MISS};

  EntryState: enum {FREE, ISSUE, HASH, QUEUED, READ, VERIFY, RETRY, DONE};

  Entry: record
    state: EntryState;
    hash_part: Part;
    mask: array [Slot] of boolean;
    uncorrectable: boolean;
    slot: Slot;
    more: boolean;
    hit_in_flops: boolean;
    -- reference values, not hardware
    script: Outcome;
    sequence: Sequence;
  end;

  Result: record hit: boolean; uncorrectable: boolean; end;

  HashMessage: record valid: boolean; id: Index; mask: array [Slot] of boolean; end;
  HashAnswer: record valid: boolean; id: Index; hit: boolean; slot: Slot; more: boolean; pointer: Part; end;
  VerifyMessage: record valid: boolean; id: Index; end;
  VerifyAnswer: record valid: boolean; id: Index; hit: boolean; uncorrectable: boolean; end;

  Bank: record
    crossing: VerifyMessage;
    hash_crossing: HashMessage;
    queue_count: 0..QUEUE_DEPTH;
    queue: array [0..QUEUE_DEPTH-1] of HashMessage;
    response_credit: 0..RESP_CREDITS;
    credit_back: boolean;
  end;

  Pending: record id: Index; pointer: Part; end;

  State: record
    -- top: entry flops and result store
    entry: array [Index] of Entry;
    result_store: array [Index] of Result;
    alloc_index: Index;
    retire_index: Index;
    in_flight: Count;
    next_sequence: Sequence;

    -- top: queues
    issue_count: 0..ISSUE_DEPTH;
    issue_queue: array [0..ISSUE_DEPTH-1] of Index;
    retry_count: Count;
    retry_queue: array [Index] of Index;
    verify_count: 0..VERIFY_DEPTH;
    verify_queue: array [0..VERIFY_DEPTH-1] of Pending;
    retry_launch: HashMessage;
    retry_launch_part: Part;
    verify_launch: VerifyMessage;
    verify_launch_part: Part;
    read_priority_retry: boolean;
    hash_take_part: Part;
    verify_take_part: Part;

    -- top: credits and response slots
    hash_credit: array [Part] of 0..QUEUE_DEPTH;
    verify_credit: array [Part] of 0..QUEUE_DEPTH;
    hash_credit_pulse: array [Part] of boolean;
    verify_credit_pulse: array [Part] of boolean;
    hash_slot_count: array [Part] of 0..RESP_CREDITS;
    hash_slot: array [Part] of array [0..RESP_CREDITS-1] of HashAnswer;
    verify_slot_count: array [Part] of 0..RESP_CREDITS;
    verify_slot: array [Part] of array [0..RESP_CREDITS-1] of VerifyAnswer;

    -- partitions
    hash_bank: array [Part] of Bank;
    verify_bank: array [Part] of Bank;
    hash_response: array [Part] of HashAnswer;
    verify_response: array [Part] of VerifyAnswer;

    -- result output register
    output_valid: boolean;
    output: Result;
    output_sequence: Sequence;
    output_expected: Result;
  end;

var
  S: State;

function expected(c: Outcome): Result;
var r: Result;
begin
  r.hit := c = HIT | c = FALSE_HIT | c = ERROR_HIT;
  r.uncorrectable := c = ERROR_HIT | c = ERROR_MISS;
  return r;
end;

function retries(c: Outcome): boolean;
begin
  return c = FALSE_HIT | c = FALSE_THEN_GONE | c = ERROR_HIT;
end;

function verify_part(e: Entry): Part;
begin
  if e.mask[0] then return e.hash_part; else return 1 - e.hash_part; endif;
end;

procedure reset_bank(var b: Bank);
begin
  undefine b;
  b.crossing.valid := false;
  b.hash_crossing.valid := false;
  b.queue_count := 0;
  b.response_credit := RESP_CREDITS;
  b.credit_back := false;
end;

startstate "reset"
begin
  undefine S;
  for i: Index do
    S.entry[i].state := FREE;
    if !CLEAR_AT_ACCEPT then S.entry[i].uncorrectable := false; endif;
  endfor;
  S.alloc_index := 0;
  S.retire_index := 0;
  S.in_flight := 0;
  S.next_sequence := 0;
  S.issue_count := 0;
  S.retry_count := 0;
  S.verify_count := 0;
  S.retry_launch.valid := false;
  S.verify_launch.valid := false;
  S.read_priority_retry := false;
  S.hash_take_part := 0;
  S.verify_take_part := 0;
  for p: Part do
    S.hash_credit[p] := QUEUE_DEPTH;
    S.verify_credit[p] := QUEUE_DEPTH;
    S.hash_credit_pulse[p] := false;
    S.verify_credit_pulse[p] := false;
    S.hash_slot_count[p] := 0;
    S.verify_slot_count[p] := 0;
    reset_bank(S.hash_bank[p]);
    reset_bank(S.verify_bank[p]);
    S.hash_response[p].valid := false;
    S.verify_response[p].valid := false;
  endfor;
  S.output_valid := false;
end;

-- One clock edge. The inputs are the lookup offered in this cycle (if any,
-- with its hash partition and what the tables will give it) and one bank
-- that a table write holds for the cycle (4 for none).
procedure advance(var c: State; offer: boolean; hash_part: Part; script: Outcome; stall: 0..4);
var n: State;
    ready: boolean;
    i: Index;
    p: Part;
    q: Part;
    request: HashMessage;
    answer: HashAnswer;
    verify: VerifyAnswer;
    result_writes: 0..3;
    retry_wants: boolean;
    verify_wants: boolean;
    grant_retry: boolean;
    grant_verify: boolean;
    took: boolean;
begin
  n := c;
  result_writes := 0;

  -- output register and retire
  n.output_valid := false;
  undefine n.output;
  undefine n.output_sequence;
  undefine n.output_expected;
  if c.in_flight > 0 & c.entry[c.retire_index].state = DONE then
    i := c.retire_index;
    n.output_valid := true;
    if c.entry[i].hit_in_flops then
      n.output.hit := false;
      n.output.uncorrectable := c.entry[i].uncorrectable;
    else
      n.output := c.result_store[i];
    endif;
    n.output_sequence := c.entry[i].sequence;
    n.output_expected := expected(c.entry[i].script);
    undefine n.entry[i];
    n.entry[i].state := FREE;
    if !CLEAR_AT_ACCEPT then n.entry[i].uncorrectable := c.entry[i].uncorrectable; endif;
    undefine n.result_store[i];
    n.retire_index := (i + 1) % INFLIGHT;
    n.in_flight := n.in_flight - 1;
  endif;

  -- credit pulses arrive
  for p: Part do
    if c.hash_credit_pulse[p] then n.hash_credit[p] := n.hash_credit[p] + 1; endif;
    if c.verify_credit_pulse[p] then n.verify_credit[p] := n.verify_credit[p] + 1; endif;
    n.hash_credit_pulse[p] := false;
    n.verify_credit_pulse[p] := false;
    if c.hash_bank[p].credit_back then
      if n.hash_bank[p].response_credit = RESP_CREDITS then error "hash response credit above RESP_CREDITS"; endif;
      n.hash_bank[p].response_credit := n.hash_bank[p].response_credit + 1;
      n.hash_bank[p].credit_back := false;
    endif;
    if c.verify_bank[p].credit_back then
      if n.verify_bank[p].response_credit = RESP_CREDITS then error "verify response credit above RESP_CREDITS"; endif;
      n.verify_bank[p].response_credit := n.verify_bank[p].response_credit + 1;
      n.verify_bank[p].credit_back := false;
    endif;
  endfor;

  -- responses cross into the top's slots
  for p: Part do
    if c.hash_response[p].valid then
      if n.hash_slot_count[p] = RESP_CREDITS then error "hash response with no free slot"; endif;
      n.hash_slot[p][n.hash_slot_count[p]] := c.hash_response[p];
      n.hash_slot_count[p] := n.hash_slot_count[p] + 1;
    endif;
    if c.verify_response[p].valid then
      if n.verify_slot_count[p] = RESP_CREDITS then error "verify response with no free slot"; endif;
      n.verify_slot[p][n.verify_slot_count[p]] := c.verify_response[p];
      n.verify_slot_count[p] := n.verify_slot_count[p] + 1;
    endif;
    n.hash_response[p].valid := false;
    undefine n.hash_response[p].id;
    undefine n.hash_response[p].hit;
    undefine n.hash_response[p].slot;
    undefine n.hash_response[p].more;
    undefine n.hash_response[p].pointer;
    n.verify_response[p].valid := false;
    undefine n.verify_response[p].id;
    undefine n.verify_response[p].hit;
    undefine n.verify_response[p].uncorrectable;
  endfor;

  -- hash banks: crossing register into the queue, then one lookup per cycle
  for p: Part do
    if c.hash_bank[p].queue_count > 0 & c.hash_bank[p].response_credit > 0 & stall != p then
      request := c.hash_bank[p].queue[0];
      answer.valid := true;
      answer.id := request.id;
      undefine answer.slot;
      undefine answer.more;
      undefine answer.pointer;
      if request.mask[1] | (request.mask[0] & !retries(c.entry[request.id].script)) then
        error "hash request with a mask that no verify produced";
      endif;
      if !request.mask[0] then
        answer.hit := c.entry[request.id].script != MISS;
        if answer.hit then
          answer.slot := 0;
          answer.more := retries(c.entry[request.id].script);
        endif;
      else
        answer.hit := c.entry[request.id].script != FALSE_THEN_GONE;
        if answer.hit then
          answer.slot := 1;
          answer.more := false;
        endif;
      endif;
      if answer.hit then
        answer.pointer := (request.mask[0] ? p : 1 - p);
      endif;
      n.hash_response[p] := answer;
      n.hash_bank[p].response_credit := n.hash_bank[p].response_credit - 1;
      n.hash_bank[p].queue_count := 0;
      undefine n.hash_bank[p].queue[0];
      n.hash_credit_pulse[p] := true;
    endif;
    if c.hash_bank[p].hash_crossing.valid then
      if n.hash_bank[p].queue_count = QUEUE_DEPTH then error "hash request without queue room"; endif;
      n.hash_bank[p].queue[n.hash_bank[p].queue_count] := c.hash_bank[p].hash_crossing;
      n.hash_bank[p].queue_count := n.hash_bank[p].queue_count + 1;
      undefine n.hash_bank[p].hash_crossing;
      n.hash_bank[p].hash_crossing.valid := false;
    endif;
  endfor;

  -- key-store banks
  for p: Part do
    if c.verify_bank[p].queue_count > 0 & c.verify_bank[p].response_credit > 0 & stall != 2 + p then
      i := c.verify_bank[p].queue[0].id;
      if verify_part(c.entry[i]) != p then error "verify request at the wrong partition"; endif;
      verify.valid := true;
      verify.id := i;
      if !c.entry[i].mask[0] then
        verify.hit := c.entry[i].script = HIT;
        verify.uncorrectable := c.entry[i].script = ERROR_HIT | c.entry[i].script = ERROR_MISS;
      else
        verify.hit := c.entry[i].script = FALSE_HIT | c.entry[i].script = ERROR_HIT;
        verify.uncorrectable := false;
      endif;
      n.verify_response[p] := verify;
      n.verify_bank[p].response_credit := n.verify_bank[p].response_credit - 1;
      n.verify_bank[p].queue_count := 0;
      undefine n.verify_bank[p].queue[0];
      n.verify_credit_pulse[p] := true;
    endif;
    if c.verify_bank[p].crossing.valid then
      if n.verify_bank[p].queue_count = QUEUE_DEPTH then error "verify request without queue room"; endif;
      n.verify_bank[p].queue[n.verify_bank[p].queue_count].valid := true;
      n.verify_bank[p].queue[n.verify_bank[p].queue_count].id := c.verify_bank[p].crossing.id;
      n.verify_bank[p].queue_count := n.verify_bank[p].queue_count + 1;
      undefine n.verify_bank[p].crossing;
      n.verify_bank[p].crossing.valid := false;
    endif;
  endfor;

  -- take one hash response, round-robin, while the verify queue has room
  took := false;
  for k: Part do
    p := (c.hash_take_part + k) % 2;
    if !took & c.hash_slot_count[p] > 0 & (c.verify_count < VERIFY_DEPTH | !VERIFY_ROOM_CHECK) then
      took := true;
      answer := c.hash_slot[p][0];
      n.hash_slot_count[p] := 0;
      undefine n.hash_slot[p][0];
      n.hash_bank[p].credit_back := true;
      n.hash_take_part := 1 - p;
      i := answer.id;
      if c.entry[i].state != HASH then error "hash response for an entry not waiting for one"; endif;
      if answer.hit then
        if n.verify_count = VERIFY_DEPTH then error "hash hit with no room in the verify queue"; endif;
        n.verify_queue[n.verify_count].id := i;
        n.verify_queue[n.verify_count].pointer := answer.pointer;
        n.verify_count := n.verify_count + 1;
        n.entry[i].slot := answer.slot;
        n.entry[i].more := answer.more;
        n.entry[i].state := QUEUED;
      else
        n.entry[i].state := DONE;
        if HASH_MISS_IN_FLOPS then
          n.entry[i].hit_in_flops := true;
        else
          n.result_store[i].hit := false;
          n.result_store[i].uncorrectable := c.entry[i].uncorrectable;
          result_writes := result_writes + 1;
        endif;
      endif;
    endif;
  endfor;

  -- take one verify response, round-robin
  took := false;
  for k: Part do
    p := (c.verify_take_part + k) % 2;
    if !took & c.verify_slot_count[p] > 0 then
      took := true;
      verify := c.verify_slot[p][0];
      n.verify_slot_count[p] := 0;
      undefine n.verify_slot[p][0];
      n.verify_bank[p].credit_back := true;
      n.verify_take_part := 1 - p;
      i := verify.id;
      if c.entry[i].state != VERIFY then error "verify response for an entry not waiting for one"; endif;
      if verify.uncorrectable then n.entry[i].uncorrectable := true; endif;
      if verify.hit | !c.entry[i].more then
        n.entry[i].state := DONE;
        n.result_store[i].hit := verify.hit;
        n.result_store[i].uncorrectable := n.entry[i].uncorrectable;
        result_writes := result_writes + 1;
      else
        n.entry[i].mask[c.entry[i].slot] := true;
        n.retry_queue[n.retry_count] := i;
        n.retry_count := n.retry_count + 1;
        n.entry[i].state := RETRY;
      endif;
      undefine n.entry[i].slot;
      undefine n.entry[i].more;
    endif;
  endfor;
  if result_writes > 1 then error "two writes to the result store in one cycle"; endif;

  -- launch registers drive the buses
  if c.verify_launch.valid then
    q := c.verify_launch_part;
    n.verify_bank[q].crossing.valid := true;
    n.verify_bank[q].crossing.id := c.verify_launch.id;
    n.entry[c.verify_launch.id].state := VERIFY;
    undefine n.verify_launch;
    undefine n.verify_launch_part;
    n.verify_launch.valid := false;
  endif;
  if c.retry_launch.valid then
    q := c.retry_launch_part;
    n.hash_bank[q].hash_crossing := c.retry_launch;
    n.entry[c.retry_launch.id].state := HASH;
    undefine n.retry_launch;
    undefine n.retry_launch_part;
    n.retry_launch.valid := false;
  elsif c.retry_count = 0 & c.issue_count > 0 & c.hash_credit[c.entry[c.issue_queue[0]].hash_part] > 0 then
    i := c.issue_queue[0];
    q := c.entry[i].hash_part;
    n.hash_bank[q].hash_crossing.valid := true;
    n.hash_bank[q].hash_crossing.id := i;
    n.hash_bank[q].hash_crossing.mask := c.entry[i].mask;
    n.hash_credit[q] := n.hash_credit[q] - 1;
    n.entry[i].state := HASH;
    n.issue_count := 0;
    undefine n.issue_queue[0];
  endif;

  -- key read port: verify issue and retry, round-robin when both can go.
  -- A retry takes its hash credit here, so that its launch in the next
  -- cycle cannot be refused. New requests wait while any retry is queued.
  retry_wants := c.retry_count > 0 & n.hash_credit[c.entry[c.retry_queue[0]].hash_part] > 0;
  verify_wants := c.verify_count > 0 & n.verify_credit[c.verify_queue[0].pointer] > 0;
  grant_retry := retry_wants & (!verify_wants | c.read_priority_retry);
  grant_verify := verify_wants & !grant_retry;
  if retry_wants & verify_wants then n.read_priority_retry := !c.read_priority_retry; endif;
  if grant_retry then
    i := c.retry_queue[0];
    q := c.entry[i].hash_part;
    n.retry_launch.valid := true;
    n.retry_launch.id := i;
    n.retry_launch.mask := n.entry[i].mask;
    n.retry_launch_part := q;
    n.hash_credit[q] := n.hash_credit[q] - 1;
    for j: Index do
      if j + 1 < n.retry_count then n.retry_queue[j] := n.retry_queue[j + 1]; endif;
    endfor;
    n.retry_count := n.retry_count - 1;
    undefine n.retry_queue[n.retry_count];
  endif;
  if grant_verify then
    q := c.verify_queue[0].pointer;
    n.verify_launch.valid := true;
    n.verify_launch.id := c.verify_queue[0].id;
    n.verify_launch_part := q;
    n.verify_credit[q] := n.verify_credit[q] - 1;
    n.entry[c.verify_queue[0].id].state := READ;
    for j: 0..VERIFY_DEPTH-1 do
      if j + 1 < n.verify_count then n.verify_queue[j] := n.verify_queue[j + 1]; endif;
    endfor;
    n.verify_count := n.verify_count - 1;
    undefine n.verify_queue[n.verify_count];
  endif;

  -- accept; lkp_ready is a register, so it sees only the start of the cycle
  ready := c.in_flight < INFLIGHT & c.issue_count < ISSUE_DEPTH;
  if offer & ready then
    i := c.alloc_index;
    if n.entry[i].state != FREE then error "index allocated while held by another lookup"; endif;
    n.entry[i].state := ISSUE;
    n.entry[i].hash_part := hash_part;
    n.entry[i].mask[0] := false;
    n.entry[i].mask[1] := false;
    if CLEAR_AT_ACCEPT then n.entry[i].uncorrectable := false; endif;
    n.entry[i].hit_in_flops := false;
    n.entry[i].script := script;
    n.entry[i].sequence := c.next_sequence;
    n.next_sequence := (c.next_sequence + 1) % (2*INFLIGHT);
    n.issue_queue[n.issue_count] := i;
    n.issue_count := n.issue_count + 1;
    n.alloc_index := (i + 1) % INFLIGHT;
    n.in_flight := n.in_flight + 1;
  endif;

  c := n;
end;


ruleset offer: boolean; hash_part: Part; script: Outcome; stall: 0..4 do
  rule "cycle"
    offer | (hash_part = 0 & script = MISS)
  ==>
  begin
    advance(S, offer, hash_part, script, stall);
  end;
endruleset;

-- Cycles until every lookup in flight has retired, with no new lookups and
-- no table writes, or DRAIN_BOUND + 1 if they have not by then.
function drain_cycles(): 0..DRAIN_BOUND + 1;
var c: State;
    cycles: 0..DRAIN_BOUND + 1;
begin
  c := S;
  cycles := 0;
  while c.in_flight > 0 & cycles <= DRAIN_BOUND do
    advance(c, false, 0, MISS, 4);
    cycles := cycles + 1;
  endwhile;
  return cycles;
end;

-- Properties. The result checks run on the output register.

invariant "data: the result is what the tables gave"
  S.output_valid -> (S.output.hit = S.output_expected.hit & S.output.uncorrectable = S.output_expected.uncorrectable);

invariant "order: results leave in allocation order"
  S.output_valid -> S.output_sequence = (S.next_sequence + 2*INFLIGHT - S.in_flight - 1) % (2*INFLIGHT);

invariant "ownership: the in-flight entries are the allocated ones"
  forall i: Index do
    (S.entry[i].state = FREE) = (((i + INFLIGHT - S.retire_index) % INFLIGHT) >= S.in_flight)
  endforall;

invariant "credits: hash queue counters add up"
  forall p: Part do
    S.hash_credit[p] + (S.hash_credit_pulse[p] ? 1 : 0) + S.hash_bank[p].queue_count
    + (S.hash_bank[p].hash_crossing.valid ? 1 : 0)
    + (S.retry_launch.valid & S.retry_launch_part = p ? 1 : 0) = QUEUE_DEPTH
  endforall;

invariant "credits: verify queue counters add up"
  forall p: Part do
    S.verify_credit[p] + (S.verify_credit_pulse[p] ? 1 : 0) + S.verify_bank[p].queue_count
    + (S.verify_bank[p].crossing.valid ? 1 : 0)
    + (S.verify_launch.valid & S.verify_launch_part = p ? 1 : 0) = QUEUE_DEPTH
  endforall;

-- A rule, not an invariant, so that the drain runs once for each state
-- rather than once for each rule fired.
rule "progress: without new lookups and table writes every lookup retires within DRAIN_BOUND cycles"
  S.in_flight > 0
==>
begin
  if drain_cycles() > DRAIN_BOUND then error "lookups in flight do not drain"; endif;
end;
