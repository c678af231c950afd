Protocol models
===============

The lookup protocol closes a loop through the top's in-flight store: hash
requests, verify requests and retries, with credits both ways, a verify queue
and in-order retire. We check it with two small Murphi models in
``model/murphi``, explored exhaustively by rumur. ``emt_messages.m`` holds the
protocol at message level, with a table that software changes while lookups
are in flight. ``emt_pipeline.m`` holds the top's own pipeline cycle by cycle,
with its tables and the stalls that the specification states. Both models have
one lookup port and two partitions. ``make model`` generates each checker,
compiles it with ``cc -O2 -mcx16 -pthread``, runs it on four threads and fails
when a property fails, when the log lacks the checker's pass line, or when a run
takes longer than five minutes. The target is not part of CI. rumur comes from
the distribution's ``rumur`` package (version 2025.02.02 for the figures below).

Message model
-------------

Each step of the model is one message. The top allocates in-flight indices in
order and keeps a state, a retry mask, a sticky error flag and the pending
slot for each index. It also holds the verify queue, the retry FIFO, one
request credit counter per partition and bank, and one response slot FIFO per
partition and trip. Each partition has a hash queue and a verify queue that
take requests in order, and a response credit counter per trip. The bank
takes a request only while it holds a response credit. A message that its
receiver cannot take in its present state is an error. This covers a response
with no free slot, a credit above its maximum, a request without queue room, a
hash hit with a full verify queue, and a response for an index that is not
waiting for one.

Keys 0 and 1 share one bucket in partition 0 and have equal digests, so every
valid slot is a digest match for both and false hits are common. Entry 0 is in
partition 0 and entry 1 in partition 1, and entry *e* holds key *e*. Key 2
hashes to an empty bucket in partition 1 and always misses. At reset, slot 0
holds key 1 and slot 1 holds key 0. Software may insert a key into a free
slot, delete a key, rewrite an entry's action in one write, or move a key to a
free slot. A move writes the new slot, waits for the fence and clears the old
slot. A deleted key's entry is rewritten only after a fence that started after
the delete. Any verify may find an uncorrectable entry.

===================  =====  ==================================================
Constant             Value  Meaning
===================  =====  ==================================================
``INFLIGHT``         2      Indices of the port
``QUEUE_DEPTH``      1      Entries in each partition queue
``RESP_CREDITS``     1      Response slots per partition and trip
``VERIFY_DEPTH``     1      Verify queue entries
``SLOTS``            3      Slots in the bucket
``WRITE_BUDGET``     2      Table operations in one run
===================  =====  ==================================================

These properties are checked:

* **Ownership.** Every index that is waiting for a message appears exactly
  once in the queues, slots and FIFOs, and an idle index appears nowhere. The
  allocated indices are exactly those between the retire and allocation
  pointers.
* **Credits.** For every partition, the top's counter plus the queue's entries
  equals ``QUEUE_DEPTH``, and the partition's counter plus the top's occupied
  slots equals ``RESP_CREDITS``.
* **Data.** While a lookup searches, the model records what the table would
  answer for its key in every state that the table passes through. A hit must
  return an action that the table gave the key in one of those states. A miss
  without the error flag is allowed only if the key was absent in one of them.
  This is stronger than "old or new" for each single write.
* **Order.** Results retire in allocation order.
* **Progress.** Deadlock detection is on, so a state with no enabled rule is
  an error. The liveness property requires that from every reachable state, a
  state with no lookup in flight can be reached.

Pipeline model
--------------

The pipeline model advances all registers of the port by one clock edge per
step. Its inputs in each cycle are whether a lookup is offered, and one bank
that a table write holds for the cycle. It contains:

* **Entry flops.** The entry state, the hash partition, the retry mask, the
  sticky error flag, the pending slot and ``more``, and a done-without-hit bit.
* **Result register file.** One write port.
* **Queues.** The hash issue queue and the retry FIFO.
* **Verify path.** The verify queue, the retry and verify launch registers,
  and the key read port shared by the verify and retry paths.
* **Credits and responses.** The request credit counters, the credit pulses,
  and the response slots taken round-robin.
* **Partitions.** Per bank, a crossing register, a queue, a response register
  and a response credit counter.

A result is read from the result register file at least one cycle after it
was written. No bypass is modeled, because the specification states none.
``lkp_ready`` is a register. It is 1 when fewer than ``INFLIGHT`` lookups are
in flight and the hash issue queue has room at the start of the cycle.

The tables are abstracted away. At accept, each lookup draws the outcome that
the tables will give it: a hash miss, a hit, a false hit then a miss, a false
hit then a hit in the next slot, a false hit then a hash miss on the retry, or
an uncorrectable entry followed by a hit or by a miss. The partitions answer
from that outcome and the mask in the request. A request with a mask that no
verify produced is an error. The first verify goes to the other partition and
the second to the hash partition.

=================  =====  ======================================
Constant           Value  Meaning
=================  =====  ======================================
``INFLIGHT``       2      Indices of the port
``ISSUE_DEPTH``    1      Hash issue queue entries
``QUEUE_DEPTH``    1      Entries in each partition queue
``RESP_CREDITS``   1      Response slots per partition and trip
``VERIFY_DEPTH``   1      Verify queue entries
``DRAIN_BOUND``    30     Cycles allowed to drain, see below
=================  =====  ======================================

The model checks every error that the message model checks, and also two
writes to the result register file in one cycle and a verify request at the
wrong partition. Its other properties are:

* **Data.** The output register carries the hit and error bits that the
  outcome implies.
* **Order.** Results leave in allocation order.
* **Ownership.** An index is never allocated while another lookup holds it.
* **Credits.** Every request credit is in exactly one place: the counter, a
  launch register, a crossing register, a queue or a credit pulse.
* **Progress.** From every reachable state, with no new lookups and no table
  writes, every lookup in flight retires within ``DRAIN_BOUND`` cycles. The
  committed bound is 30. Run on a copy of the model, 29 also holds and 28
  fails, on a hit followed by two false hits that retry behind it. These are
  cycles of the model, not of the RTL. rumur's own liveness check did not
  finish within 280 s on this model, so the bound replaces it.

Last run
--------

``make model`` gave these figures (logs in ``build/model/*.log``).

================  ==========  ============  ========  ======
Model             States      Rules fired   Time      Result
================  ==========  ============  ========  ======
emt_messages      1,628,784   4,106,364     39 s      pass
emt_pipeline      506,336     38,481,376    146 s     pass
================  ==========  ============  ========  ======

Findings
--------

Each finding below gives the counterexample, the rule that removes it, and
the directed testbench case that must reproduce it.

**A key moved into a slot that the lookup has verified false.** The lookup of
key 0 gets slot 0 (key 1) with ``more`` = 1 and verifies it false, and its
retry waits in the hash queue. Software deletes key 1 and then moves key 0
from slot 1 into slot 0 without a fence. The retry excludes slot 0, finds
slot 1 invalid, and returns a miss, although key 0 was in the table in every
state. A mask that excludes only slots verified false does not prevent this.
The fence does, as stated in the interface document ("Moving or deleting a key"). The
checker finds it within 285,149 states when the fence is removed
(``SOFTWARE_FENCE`` false). Testbench case: bench run
``move_into_verified_slot``.

**An entry rewritten after its key was deleted.** A lookup of key 1 gets
slot 0 and its pointer. Software deletes key 1 and then rewrites entry 1
with a new action. The verify hits and returns the new action, which the key
never had while it was in the table. The interface document's rule for entry
writes ("a hit always returns the action that was written together with K")
allows this result, but the fence rule there covers only moves. The model
takes this rule: after a delete, software rewrites the old entry only after a
fence that started after the delete. The specification must state that rule,
or else allow this outcome in its list of outcomes. The checker finds it
within 74,066 states without the rule (``DELETE_FENCE`` false). Testbench
case: bench run ``delete_then_rewrite_entry``.

**Two completions write the result register file in one cycle.** The
in-flight store table writes the result register file at the verify
response, but a hash miss also completes a lookup. Lookup A (hash in
partition 0, then a hit) and lookup B (hash in partition 1, a miss) complete
in the same cycle, and the result register file has one write port. We
expected this while writing the pipeline model, and the model shows it with
the fix removed (``HASH_MISS_IN_FLOPS`` false, 530 states). Rule: a hash miss
completes in the entry flops only, by setting a done-without-hit bit. At
retire that bit presents hit 0, action 0 and the sticky error flag. Only
verify responses write the result register file, at most one per port and
cycle. Testbench case: bench run ``miss_and_verify_same_cycle``, a hash miss
that arrives in the cycle when an older lookup's verify response arrives.

The next two rules were already in the plan. We seeded each fault once to
confirm that the models catch it:

* **Verify queue room.** Without it, two hash hits arrive back to back with a
  one-entry verify queue, and the second has nowhere to go. The message model
  fails within 1,837 states and the pipeline model within 260. Testbench case:
  bench run ``verify_queue_full``, a burst of hits in one hot partition
  whose key-store credits have run out.
* **Sticky error cleared at accept.** Without it, a clean lookup that reuses
  the index of a lookup that read an uncorrectable entry returns error 1. The
  pipeline model fails within 109,811 states (``CLEAR_AT_ACCEPT`` false).
  Testbench case: bench run ``error_then_index_reuse``, a lookup with an
  uncorrectable entry followed by 64 clean lookups, the last of which reuses
  its index.

Seeded faults
-------------

Every switch is true in the committed models. A run with one switch set
false must fail. ``tests/faults/model_verify_room.patch`` and
``tests/faults/model_result_port.patch`` set two of them, so the check can be
repeated with ``git apply`` followed by ``make model``.

=======================  ==============  ===================================
Switch set false         Model           Result
=======================  ==============  ===================================
``VERIFY_ROOM_CHECK``    both            fails: hit with a full verify queue
``SOFTWARE_FENCE``       emt_messages    fails: miss of a present key
``DELETE_FENCE``         emt_messages    fails: hit with a later action
``FENCE_AFTER_WRITE``    emt_messages    passes, see below
``HASH_MISS_IN_FLOPS``   emt_pipeline    fails: two result writes
``CLEAR_AT_ACCEPT``      emt_pipeline    fails: data
=======================  ==============  ===================================

``FENCE_AFTER_WRITE`` false takes the fence's count when the slot write is
issued rather than when it lands in the bank. We expected this to fail,
because a lookup accepted in between could read the old bucket and be left
out of the fence. In the model it passes, because a move always goes to a
free slot. The failing case needs a single write that replaces a valid slot
of another key with the moved key, and the model has no such write. The
interface document already starts the fence only after the slot write's ring
response. The RTL must send that response only after the row write has taken
effect in the bank.

Decisions
---------

The models needed these choices, which the specification should state:

* **Strict retry priority.** While any retry of the port waits, even for a
  credit of another partition, no new hash request leaves. Neither model
  finds a deadlock with this rule.
* **Retry partition in flops.** The retry's hash partition is kept in the
  entry flops, so the retry needs no register-file read to check its credit.
  The retry takes its hash credit when it wins the key read port, and
  launches in the next cycle ahead of any new request.
* **Retry FIFO push and pop.** A verify response can push the retry FIFO in
  the cycle when its head leaves. The pipeline model's own first version lost
  the pushed index there.
* **Verify queue room.** The room check uses the count at the start of the
  cycle, with no bypass from a verify issue in the same cycle. A hash
  response waits in its slot while the queue is full, whether it is a hit or
  a miss.
* **Retire.** Retire reads a result one cycle after its write at the
  earliest, frees the index in that cycle, and takes the sticky error flag
  from the flops in the same cycle.
* **Fence count.** The fence's count is taken no earlier than the point where
  the slot write has taken effect in the bank.

Not covered
-----------

* **Second port.** Both models have one port, so the bank's alternation
  between ports is not checked.
* **Message model sizes.** ``INFLIGHT`` = 3 did not finish within 200 s, so
  the model runs with 2.
* **Table changes in the message model.** Moves change a slot but not an
  entry, and a run has at most two table operations.
* **Credit delays.** Credits return in the step that frees them. This covers
  every later delay, because the top may use a returned credit later.
* **Key read port.** Contention for the port appears only in the pipeline
  model.
* **Pipeline timing.** Stage latencies are shorter than in the latency
  budget. Each crossing and the bank's response take one cycle each, and
  only the bucket's first two slots are used.
* **Actions.** The pipeline model carries no action value.
* **Resets, clear and BIST.** Neither model includes them.
