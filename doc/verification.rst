Jubail-EMT verification
=======================

The testbench ``emt_tb`` holds one ``emt_pool`` as ``dut``, with its eight
partitions and 54 memories in place, and drives both lookup ports and the
register ring. Every output is checked against a reference model that was
written from doc/interface.rst alone. The partitions have no bench of their
own and are tested where they stand. Runs are selected with ``+test=NAME``,
and the core clock period comes from ``+period_ns=``.

Bench
-----

=============================  ===============================================
File                           Contents
=============================  ===============================================
``model/emt_model_pkg.sv``     CRC-32C and hash fields, slot match, SEC-DED
                               (128,120), search and verify, table model
``tb/emt_tb_pkg.sv``           state shared by the bench's processes, its
                               random number generator
``tb/emt_tb_port.sv``          lookup driver and scoreboard of one port
``tb/emt_tb.sv``               clocks, resets, ring master and monitor, table
                               writes through the ring, model vectors
``tb/emt_tb_runs.svh``         the runs
``tests/cases/*.txt``          hand-typed vectors for the model
``tb/files.f``                 bench files, relative to the repository root
``tb/emt_reset_xing_tb.sv``    the reset-crossing bench (see below), a bench
                               of its own beside ``emt_tb``
``tb/emt_regs_tb.sv``          the counter and full-queue bench (see below)
=============================  ===============================================

The bench draws its keys from its own xorshift generator seeded by
``+seed=`` (default 1), so every simulator sees the same stimulus. The one
exception is the order in which the two ports draw at the same clock edge,
which the simulator chooses, so a build may swap the ports' random offers.
The bench reads the vector files and writes none.

How results are checked
-----------------------

Each port has a driver and a scoreboard. The driver offers keys from a script
or at random from a pool, and holds a key until it is accepted, so
``lkpN_valid`` never depends on ``lkpN_ready``. Inputs are driven and outputs
sampled on the falling clock edge, which keeps the bench free of races on
the RTL and on netlists.

The scoreboard keeps the accepted lookups of its port in order. A result must
belong to the oldest one, carry its tag, and be one of the outcomes that the
model allows. The model keeps every slot and entry write with the time its
ring request was sent and the time its response came back. A lookup may see
any version of its bucket and of each entry that was current at some time
between its accept and its result, on each trip independently. Where no
write falls in that window, exactly one outcome is allowed. During a rewrite
the set has more than one member, but it never holds the action of another
key. Clear and BIST zero the model's tables at the cycle in which the ports
reopen.

These are checked in every cycle once the first core reset has acted:

* ``resN_action`` is 0 whenever ``resN_hit`` is 0, whether or not
  ``resN_valid`` is set.
* ``resN_valid`` is never set with no lookup in flight.
* ``lkpN_ready`` is 0 in any cycle that starts with 64 lookups of the port
  in flight.
* During a core reset ``lkpN_ready`` and ``resN_valid`` are 0, and
  ``lkpN_ready`` stays 0 until 12 cycles after ``rst_n`` is sampled high.
* ``ring_out_valid`` is set only for a forwarded word, due exactly two ring
  cycles after it went in, or for the two words of an awaited response. The
  ring output is not judged while ``test_mode`` is 1.

A core reset is given a window of 8 cycles after the first low sample of
``rst_n``. Results that come out in that window must still match the
oldest lookups in order. At its end every lookup still in flight is dropped
from the scoreboard, and from then on any result is an error. The
specification ends results and ``lkpN_ready`` at the fourth edge after that
sample ("Core reset" in doc/interface.rst), so the window is four edges
wider than the specification: a result in those edges passes if it
matches.

The ring monitor checks the response header (kind 2, hops 0, reserved 0, the
request's address), a data word of 0 for writes and for any status other than
0, and that a response's two words are not split. Table writes are made only
through the ring, and the same tasks record them in the model.

Every run has a watchdog of 100,000 clock cycles, about four times the
longest run (``ecc``, 23,988 cycles), and every wait in the bench has a
limit of its own. The searches for a random key of some partition or bucket
take no simulated time, so the watchdog cannot end them, and each fails
after 100,000 draws instead.

Lookup and partition counters are compared with the bench's own counts where
a run has drained its lookups. ``LKP_COUNT``, ``HIT_COUNT`` and ``ERR_COUNT``
come from the results seen at the ports. ``CNT_HASH``, ``CNT_VERIFY``,
``CNT_CORRECTED`` and ``CNT_UNCORR`` come from the trips that the model makes
for each lookup, and are compared only in runs where no lookup met a table
write.

Reference model
---------------

The model follows interface.rst literally. ``crc32c_bytes`` is the reflected
CRC with polynomial ``0x82F63B78``, ``secded_check`` XORs the codeword
position of every set data bit into ``p[6:0]``, and ``secded_decode`` applies
the outcome table. ``emt_table::explore`` walks the search-and-verify rules
with the retry mask, over every version of the bucket and entry that a trip
may see.

At the start of every run the bench reads the vectors in tests/cases and
fails if the model disagrees with any of them. They were typed in by hand.

=====================  =========================================================
File                   Cases
=====================  =========================================================
``crc32c.txt``         the check value of ``123456789`` (``0xE3069283``) and the
                       four 32-byte vectors of RFC 3720
``hash_fields.txt``    partition, bucket and digest taken from a CRC
``secded_encode.txt``  check bits of single data bits, all ones and zero,
                       worked by hand from the position rule
``secded_decode.txt``  clean, one flip in data, check and ``p[7]`` bits, two
                       flips, and a three-flip row that decodes as a
                       correctable error of another codeword
``slot_match.txt``     lowest match, ``more``, the retry mask, invalid slots
``search.txt``         the specification's retry example, uncorrectable
                       entries before a clean miss and a clean hit, eight
                       false hits
=====================  =========================================================

The check was seen to fail. The first version of ``secded_decode.txt`` had
a wrong vector (a three-flip row with corrected data 0), and the run stopped
with ``BENCH FAIL model: decode of 83000000000000000000000000000000 gave
outcome 1``. The vector was corrected to data 1. To repeat the check, copy
the vectors, spoil one and point the bench at the copy::

    mkdir -p build/tb/badcases
    cp tests/cases/*.txt build/tb/badcases/
    sed -i 's/ E3069283$/ E3069284/' build/tb/badcases/crc32c.txt
    build/tb/obj/emt_tb +test=model +cases=build/tb/badcases

which prints ``BENCH FAIL model: CRC-32C e3069283, vector E3069284``. A
failing check stops the run with ``$fatal``, so both Verilator and the
simulator exit with status 1.
Spoiling the check bits of ``1`` in ``secded_encode.txt`` or the expected
result of the first line of ``search.txt`` fails the same way.

Runs
----

Runs use ``ring_clk`` at 1.25 ns to keep table set-up short, except ``ring``,
which uses the specified 5 ns. The ring clock starts at an odd offset and
has no phase relation to ``clk``. Every run starts with both resets, reads
``ID`` through the ring, and clears the tables, because the SRAMs power up
with random contents.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - 32 keys spread evenly over the hash and key-store partitions. Both
       ports offer a lookup every cycle, keys drawn at random from that set,
       so every lookup makes both trips. Throughput is measured over 3,000
       cycles after 200 cycles of warm-up. This run gives the activity for
       power.
     - throughput target, ``FIGURE lookups_per_kcycle``
   * - ``latency``
     - One lookup per port at a time on disjoint partitions, hits (key store
       in the hash partition and in another one) and misses on every
       partition. Then five back-to-back lookups of each port to one
       partition, hits and misses. Fails above 24 cycles. Then
       ``shared_bank_bursts`` (both ports send eight lookups at once to each
       partition, and their worst latencies must stay within two cycles),
       ``miss_and_verify_same_cycle`` and ``burst_shapes``.
     - latency rule, review rows 8 and 14, ``FIGURE latency_cycles``
   * - ``false_hit``
     - The retry example of interface.rst, seven false hits before the key
       (eight trips), eight false hits and no key, a false hit split by
       another digest. Then a key is moved within its bucket under the fence
       while both ports look it up: every lookup must hit. ``STATUS`` bit 4
       must be set while a lookup accepted before the fence is in flight and
       fall once they are all presented. Then ``near_miss_keys``,
       ``move_to_lower_slot`` and ``move_into_verified_slot``.
     - search and verify, Moving a key, review rows 1 and 10
   * - ``rewrite``
     - 48 random entry and slot writes (new action, another key, another
       pointer, invalid slot) on eight keys under full traffic, with random
       ``scan_en`` and scan inputs while ``test_mode`` is 0. The writes use
       no fence on purpose, so a lookup that holds an old pointer may return
       an action written after a delete, as interface.rst says. The model
       allows that, but never the action of another key. The slots and
       entries are read back. Then ``slot_writes_under_load``,
       ``delete_then_rewrite_entry`` and ``entry_reuse_under_fence``.
     - ordering rules for slot and entry writes, Moving or deleting a key,
       review rows 2 and 10
   * - ``hot_partition``
     - Every entry in one key-store bank, then every key in one hash bank
       (one of them behind seven false hits), at full rate on both ports,
       with ``verify_queue_full`` after the first. Then port 0 saturates
       partition 3 while port 1 works on the other partitions and must stay
       within 24 cycles. Then ``bank_alternation`` (each port gets at least
       40% of one partition's results), ``one_port_rate`` (one port alone
       gets at least 330 results per 1000 cycles from each partition) and
       the counters.
     - credit flow, review row 3, port independence
   * - ``ecc``
     - 16 single and 8 double flips through ``ERR_INJECT`` across the
       positions of data, check bits and ``p[7]``, each single with a
       disabled second position. An uncorrectable entry
       followed by a clean miss (error stays 1) and by a clean hit (hit with
       error), a false hit before a corrected key. Then
       ``error_then_index_reuse``, the counters, ``RB_*`` read-back of
       every entry under lookups, and ``correction_every_bit``.
     - SEC-DED outcome table, error rule, ``ERR_INJECT``, ``ENTRY_READ``,
       review row 13
   * - ``commands``
     - Clear and BIST started in mid-traffic: no lookup accepted while the
       command is busy, every earlier result right, keys miss afterwards.
       Three BISTs show every one of the 54 memories pass, then fail once
       under ``BIST_INJECT`` and ``PBIST_INJECT`` with complementary
       patterns. ``CONTROL`` 3 and 6 start only the lowest bit, a
       ``CONTROL`` write while busy is ignored, partition space answers busy
       and writes nothing, ``PCONTROL`` is refused.
     - Commands, review row 5
   * - ``core_reset``
     - Core resets of 1, 2 and 60 cycles under full traffic, with lookups
       offered throughout so that one is accepted in the first cycle after
       ``lkpN_ready`` rises. Counters restart from 0. Ring accesses while the
       core is in reset answer status 1 and change nothing, and the node
       answers normally afterwards. Twelve reads of ``ID`` are each met by a
       3-cycle core reset 0 to 11 cycles after the request: each must end
       with status 1 or with the right data, and at least one with status 1,
       and each is followed at once by another read of ``ID`` under the same
       rule. Sixteen more reads of ``ID`` follow a write of ``BIST_INJECT``
       after 0 to 3 idle ring cycles, each with a 3-cycle core reset 0 to 3
       cycles after the write's response, which puts the reset on the ring
       node's wait for the write's acknowledge to fall. The same rule holds,
       and the next access after the reset must succeed. Then
       ``reset_with_full_queues``.
     - Core reset, review row 6
   * - ``ring_reset``
     - A ring reset while a write is in the core and lookups run: no
       response, no lookup lost, the write either done or not. The same at
       fourteen points of the access, with resets of 1 to 3 ring cycles. A
       request sent during the reset is ignored. The first access after the
       release is repeated until the node answers, within 12 attempts.
     - Ring reset
   * - ``ring``
     - Forwarding of every kind with random hops, status, reserved bits and
       address, back to back and with a request between two forwarded
       frames. A response waits behind twelve forwarded frames. ``ID``,
       ``STATUS``, ``BIST_FAIL``, ``BIST_INJECT``, unlisted
       top and partition addresses, the staging, injection and BIST registers
       of every third partition, ``STAGE_KEY0`` of all eight, slot
       read-modify-write, counters, ``RB_*``. Status 3 for ``PCONTROL``,
       status 2 during a clear, a second request discarded while the first
       is pending, status 1 in a core reset.
     - Register ring, Register map
   * - ``backpressure``
     - Each port leads with three eight-trip lookups, then 90 quick ones that
       must wait to retire behind them. Both ports must reach exactly 64
       lookups in flight and hold ``lkpN_ready`` low there.
     - in-flight limit
   * - ``shift``
     - Test mode with four scan loads, then a reset and lookups at full
       rate (see Shift run below).
     - scan protocol of doc/clocking.rst, shift activity for power

Reset-crossing bench
--------------------

``tb/emt_reset_xing_tb.sv`` (top ``emt_reset_xing_tb``) is a second bench
of the same ``dut``, listed under ``[[extra_bench]]`` in
``signoff/emt_pool.toml``, so sign-off runs it for coverage and mutants but
not in its bench check. It checks that a ring write answered with status 1
leaves no effect made after a core reset ("Crossing to the core" in
doc/interface.rst). Clocks run at their rated periods, 0.909 ns and 5 ns.
``ring_rst_n`` stays high except in the ring-reset and both-resets runs.

* Three kinds of ring write whose effect can be read afterwards: ``ERR_INJECT``
  of a random partition, ``ENTRY_WRITE`` after staging (between two known
  contents of one entry, judged through ``ENTRY_READ``, ``RB_*`` and
  lookups), and ``CONTROL`` = 2 (table clear, judged through ``STATUS``,
  ``lkpN_ready`` and lookups of installed keys).
* Each write is met by ``rst_n`` low on exactly one ``clk`` edge, 0 to 15
  ``clk`` cycles after the data word reaches the ring (0 to 45 in steps of 3
  in the fourth run). Before each request the ring period is stretched,
  between 5.0 and 5.4 ns, so that the edge that samples the data word falls
  in a chosen eighth of the ``clk`` period; every kind meets all eight in
  every run. Each run starts the ring clock at its own phase.
* Status 1 must leave nothing changed after the reset: ``ERR_INJECT`` reads
  0, the entry holds the old or the new contents, and no clear has run or
  closed the ports. Status 0 must show the write complete. A setup access
  answered with status 1 is repeated, as software would.
* A last probe sends six ``ERR_INJECT`` writes 0 to 35 cycles after a
  one-edge reset and finds how late after ``lkpN_ready`` rises an access
  still ends with status 1; the limit is six ``ring_clk`` cycles.
* A kind with no status-1 answer at all fails, since the sweep then missed
  the window.

* With ``+double=1`` the run instead puts a second one-edge reset 10 to 60
  ``clk`` cycles after the first, one cycle at a time, with four
  ``ERR_INJECT`` writes for each gap whose data words reach the node 0 to
  19 ring cycles after the first reset, at every eighth of the ``clk``
  phase. The same rule holds for each answer, a write answered before the
  second reset must read 0 after it, ``ID`` must read with status 0 after
  both, and the run needs both outcomes. Gaps of about 16 to 33 cycles put
  the second reset on the falling notice (``LINK_RELEASE`` and
  ``LINK_RENOTIFY`` in ``emt_cfg_master``), which no other run reaches.

* With ``+ring_reset=1`` the run sends 52 writes, ``ERR_INJECT`` and
  ``ENTRY_WRITE`` in turn. Some meet a one-edge ring reset alone, from the
  header to 8 ring cycles after the data word, while 96 lookups a port run
  and are checked against the table. The rest meet a one-edge ring reset
  placed 3 ring edges before to 12 after a one-edge core reset, every
  offset in that range. Status 1 must leave nothing changed, status 0 must
  show the write done, no response may follow the ring reset, and a write
  whose response was lost is read back to find whether it acted, once. No
  write may act after the core reset, the node must answer again, and
  ``lkpN_ready`` must fall and rise at the documented edges. The sweep
  fails if it misses either outcome.
* With ``+both_resets=1`` the run applies both resets together in 36
  cases, one edge each or 30 ns each, with ``rst_n`` falling 4.3 ``clk``
  cycles before to 4.1 after ``ring_rst_n``, a write in flight each time.
  ``ID`` is then read until answered, and a read that reaches the node after
  the status-1 window must come back with status 0 and the ID value.
* Every run ends with an ``ID`` read that must return status 0.

Runs: ``+seed=1``, ``+seed=2``, ``+seed=3``, ``+seed=4 +offset_step=3``,
``+seed=1 +double=1``, ``+seed=1 +ring_reset=1``, ``+seed=2 +ring_reset=1``,
``+seed=1 +both_resets=1`` and ``+seed=2 +both_resets=1``. In the 0 to 15
window of the single-reset runs every write ends with status 1, so only the
fourth run reaches writes that complete. Every run passes in the
simulator's four-state mode too (RTL of ebb193f). The longest status-1
windows seen: with a ring reset around a core reset, 2 ring cycles after
``lkpN_ready`` rose (4 after ``ring_rst_n`` was first sampled high), and 5 in
the four-state mode; after both resets for 30 ns, 1 and 3; after one-edge
pulses of both, no status-1 answer at all. A ring reset alone never gave
status 1.

Copies of the RTL with a fault show what the new runs catch. A ring half
that keeps an unacknowledged request when it sees the notice fails the
ring-reset runs (``ERR_INJECT`` nonzero after the core reset) and the
single-reset runs. A node whose state the ring reset does not clear, and a
ring release one edge late, fail both new modes. A node that sees a stale
notice for six edges after its reset fails the ring-reset runs, and an echo
held 30 ``clk`` cycles fails both. The both-resets runs cannot see the first
fault, since the ring reset clears the request before the notice acts on
it. The RTL of 30d0e40 passes every run: its fault, a crossing left unknown
after both resets, shows only in a four-state simulation of the netlist
(``make check-four-state``).

What this bench cannot show: a crossing that took the old echo after a
reset met the falling notice (``LINK_RELEASE`` going straight to
``LINK_NOTIFY``) acts on no write at the rated clocks. For the core to take
a request on the old echo, the node must see the short low notice on two
ring edges while the core has already left the second reset, which needs
nine ``clk`` periods to be shorter than one ``ring_clk`` period. A copy of
the RTL with that fault passes the double run at 0.909 ns; a denser copy of
the run caught it with ``clk`` at 0.5 ns and at 0.4 ns, and passed on the
real RTL at all three periods. Sign-off's mutant check therefore may leave
such a mutant alive.

Counter and full-queue bench
----------------------------

``tb/emt_regs_tb.sv`` (top ``emt_regs_tb``) is a third bench of the same
``dut``, also under ``[[extra_bench]]``, written against survivors of
sign-off's mutant draw on the pool at 30d0e40. Each partition gets an
uncorrectable entry with its clean copy behind it, a corrected entry, a
miss and a hot key. In four rounds each port sends 200 lookups of hot keys
to one pair of hash partitions whose entries lie in one key-store
partition, the two ports on different pairs, so that a hash request queue
stays full; every result is checked against the model. Then two rounds of
50-lookup bursts go to each partition in turn, and ``CNT_HASH``,
``CNT_VERIFY``, ``CNT_CORRECTED`` and ``CNT_UNCORR`` of all eight
partitions are compared with the model's counts after each round (40 and
80 corrected and uncorrectable reads, so every counter passes 32 and 64).
Runs: ``+seed=1`` and ``+seed=2``, which change the keys but not the
traffic pattern.

Of the seven survivors it catches two: a bit of a partition's
uncorrectable counter inverted on increment (``CNT_UNCORR`` read 0x68 for
0x28) and a full queue's entry-0 clock gate that opens when full (a port
never gets one result). The other five change no port value under legal
stimulus, as far as the bench's author found: a comparison in the clock
controller whose mutant holds for the same counts (2 to 5); a shift group
mux input that matters only in shift, where the RTL's scan outputs are
tied low; extra idle reads of a hash SRAM whose output is sampled only in
the cycle after its own access; a slot access restarted while its request
is held, which rewrites the same row and only delays lookups; and an
``ENTRY_READ`` completing three cycles before ``RB_*`` load, a window no
ring access can reach. The full queue is reached only by that traffic
pattern, which depends on the present credit timing; the bench cannot see
queue fullness at the ports, so a change there could leave it filling no
queue without failing.

Directed cases
--------------

Each finding of the protocol model (doc/protocol_model.rst) and each open
row of doc/design_review.rst that a bench can reach has a named check group
inside one of the runs, which prints a ``CHECK`` line with its name. Most of
them need a lookup that holds an old bucket or pointer while software
changes the table. A ring access takes about 15 to 20 clock cycles, which is
longer than a quiet lookup, so the bench offers the key at full rate on both
ports. Its hash bank then saturates and each lookup stays in flight for a
hundred cycles or more. Where the hazard is on the verify trip, sixteen other
keys with entries in the same key-store bank keep that bank busy too, and the
new entry is staged before the fence so that the rewrite follows it at once.

The counts are from ``tb/run_bench.sh`` at commit ``c578798``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 38 30

   * - Case
     - Run
     - Stimulus
     - Check and result
   * - ``move_into_verified_slot``
     - ``false_hit``
     - Slot 0 holds a false hit and slot 1 the key. One slot write replaces
       the false hit with the key, then slot 1 is cleared. This is done
       once with the fence between the two writes and once without it.
     - With the fence every lookup hits (270 of 270). Without it 9 of 207
       missed, and the model accepted each miss, as interface.rst allows.
   * - ``delete_then_rewrite_entry``
     - ``rewrite``
     - The key's slot is cleared under traffic, the fence runs, and the
       entry is written again with the same key and a new action.
     - No result of the key carries the new action (300 results, of which
       88 are hits with the old action).
   * - ``entry_reuse_under_fence``
     - ``rewrite``
     - The key is copied to a new entry and a lower slot, the fence runs,
       then the old entry is written with another key and the old slot is
       cleared (review row 10).
     - Every lookup of the moved key hits (370).
   * - ``move_to_lower_slot``
     - ``false_hit``
     - Slot 1 holds a false hit and slot 5 the key. The key is written into
       slot 0 and slot 5 is cleared, with no fence (review row 1).
     - Every lookup hits (175), so a retry reads the whole bucket.
   * - ``miss_and_verify_same_cycle``
     - ``latency``
     - Each port sends a hit whose entry is in another partition, a second
       hit, and after a gap of 0 to 16 cycles a miss in a third partition.
     - Every result right and in order. The ports do not show when a
       response arrives, so the sweep of gaps stands in for the exact
       cycle.
   * - ``burst_shapes``
     - ``latency``
     - Port 0 alone sends bursts of 3, 6 and 12 hits, then of as many
       misses, back to back to one partition, and the same bursts spread
       over the partitions, starting from each partition in turn.
     - The worst latency of a burst to one partition must exceed the spread
       burst's by exactly 5 cycles (hits) or 4 (misses) for every group of
       three after the first, as the credit loops of the specification's
       "Response credits" give. Passes, with the figures under Results.
   * - ``verify_queue_full``
     - ``hot_partition``
     - Two bursts of 96 lookups on each port, hashed over all partitions
       with every entry in partition 3, and one miss in eight.
     - All 384 results in order, 336 hits, in 526 cycles.
   * - ``error_then_index_reuse``
     - ``ecc``
     - On each port 64 lookups read an uncorrectable entry (misses and hits
       with error), then 64 clean hits and misses follow. Indices are
       allocated in order, so each clean lookup takes the index of one with
       an error.
     - Exactly 64 results with error on each port.

Each fence case was seen to fail with its fence left out, in a private copy
of the bench at ``734d5be``:

======================================  =========================================================
Fence left out of                       Result
======================================  =========================================================
``move_into_verified_slot``             ``BENCH FAIL move_into_verified_slot: a lookup missed the
                                        key moved under the fence``
``delete_then_rewrite_entry``           ``BENCH FAIL port 0: key 77f67e1f7ce27ac7bf5aac83 returned
                                        action c923c1, written after its delete``, 9 times
``entry_reuse_under_fence``             ``BENCH FAIL entry_reuse_under_fence: a lookup of the moved
                                        key missed``
======================================  =========================================================

The first versions of the two ``rewrite`` cases kept all hits without their
fence, because the verifies were quick and the rewrite needed several ring
accesses. They were made slower as described above. The count check of
``error_then_index_reuse`` failed with one clean key among the 64 error
lookups (``BENCH FAIL error_then_index_reuse: port 0 gave 63 errors for 64
uncorrectable lookups``). ``miss_and_verify_same_cycle`` and
``verify_queue_full`` rely on the scoreboard alone and were not probed.
``burst_shapes`` failed in a private copy of the RTL at ``6d9890f`` with
``RESP_CREDITS`` = 4 (``BENCH FAIL burst_shapes: 6 hits to one partition took
23 cycles against 19 spread, expected 5 more``), and with ``+keep_going`` on
each of the other three bursts longer than three.

Shift run
---------

The run follows the scan protocol of doc/clocking.rst as a tester would. It
looks up some keys first, then holds both resets low, stops ``ring_clk`` and
raises ``test_mode`` while ``scan_en`` is low. Four scan loads follow, of 40,
33, 47 and 40 rounds. From then on every scan input (``scan_in[31:0]`` and
``pscan_in[191:0]``) takes a new random bit at each falling ``clk`` edge.
For a load of n rounds ``scan_en`` is held for 8n cycles and dropped on
time, 5 cycles early, 2 late and 1 early, all within what clocking.rst
allows. After the two capture
pulses the bench gives two ``ring_clk`` pulses and waits until ``scan_en``
may rise again. Then ``test_mode`` falls, both resets are applied as at
start-up, and 16 keys and a miss are looked up at full rate.

The shift takes 1,345 clock cycles, from 1,541 ns to 2,764 ns at 0.909 ns,
and the run prints these times as ``FIGURE shift_start_ns`` and
``FIGURE shift_end_ns`` so that a power run can take that window.

In RTL the chains are not stitched, so the ports show nothing of the shift
itself. The run checks what they do show:

* The scoreboard judges no result between the first and the last load.
* After the reset every lookup is right and the counters match.

The ports are not judged while ``test_mode`` is 1, because interface.rst
gives them no meaning there, and the reset blackout starts again when test
mode ends. In RTL ``lkpN_ready`` and ``resN_valid`` stay 0 in test mode
because the reset bypass holds the core in reset.

``scan_out`` and ``pscan_out`` are not judged, because a netlist with
stitched chains shifts real data out. Releasing ``rst_n`` in test mode with
lookups offered, in a private copy of the bench at ``99139c9``, failed with
``BENCH FAIL port 0: ready during core reset``. Since ``7ff6016`` that check
is not made in test mode.

Results
-------

The table gives the figures of ``tb/run_bench.sh`` at commit ``c578798``,
built with ``--x-initial unique`` and the clock at 0.909 ns. Such a build
starts from zeros unless a run asks for ``+verilator+rand+reset+1`` (all
ones) or ``+verilator+rand+reset+2`` (random), so these runs start from
zeros. All twelve runs pass. They took 31.0 s of processor time together in
an unoptimized build, measured while other jobs loaded the machine, of which
``ecc`` took 5.6 s, ``rewrite`` 4.4 s and ``hot_partition`` 4.1 s.

======================  ================  ========  ==================
Figure                  Run               Value     Goal
======================  ================  ========  ==================
``lookups_per_kcycle``  ``workload``      2000      at least 1800
``latency_cycles``      ``latency``       24        at most 24
======================  ================  ========  ==================

The latency figure sits exactly at the bound. Its worst case is a burst of
five lookups of one port to one partition. Single lookups without conflicts
took 19 cycles at most. In ``hot_partition``, port 1 took 20 cycles at most
while port 0 saturated partition 3, where port 0 itself waited up to 93. One
key-store bank served 660 lookups per 1000 cycles, and one hash bank 520 with
an eight-trip key among its thirteen. One port alone got at least 378 results
per 1000 cycles from each partition. Its three verify-response credits go
round the key-store bank's loop of eight cycles (specification, "Response
credits"), which gives 375, and the run's window of 500 cycles holds 63
rounds of three.

The same runs with ``+seed=`` 2, 3 and 4 (and the matching
``+verilator+seed+``), and with the clock at 0.8, 1.3 and 2.0 ns, all pass
at ``c578798`` (72 runs), so the bench does not lean on one draw or one phase
of the ring clock. The simulator's four-state runs were last made at
``4acb810`` and were not repeated.

Same-port bursts
~~~~~~~~~~~~~~~~

``burst_shapes`` in ``latency`` measures what a burst of one port to one
partition loses against the same burst spread over the partitions, at commit
``6d9890f``. Each shape is sent eight times, to or starting at each
partition. Worst and mean latency are in cycles over all lookups of the
eight bursts, and the rate is that of the slowest burst, in results per 1000
cycles from its first accept to its last result. Each cell gives the burst
to one partition first and the spread burst second.

======  =====  ===========  =============  ===========
Trip    Burst  Worst        Mean           Rate
======  =====  ===========  =============  ===========
Hits    3      19 / 19      19.0 / 19.0    142 / 142
Hits    6      24 / 19      21.5 / 19.0    206 / 250
Hits    12     34 / 19      26.5 / 19.0    266 / 400
Misses  3      11 / 11      11.0 / 11.0    230 / 230
Misses  6      15 / 11      13.0 / 11.0    300 / 375
Misses  12     23 / 11      17.0 / 11.0    352 / 545
======  =====  ===========  =============  ===========

Three lookups to one partition lose nothing. Each further group of three
waits 5 more cycles for hits and 4 for misses, the eight- and seven-cycle
loops less the three credits. A burst of up to six hits to one partition
stays within the 24 cycles of the latency bound, and from the seventh on it
does not, which the bound allows because it leaves credit waits out (review
row 14).

The same figures came out with ``+seed=`` 2, 3 and 4 and with the clock at
0.8, 1.3 and 2.0 ns, in the build of ``tb/run_bench.sh``. Sign-off's function
checks of CI (``--only lock,design,bench,coverage,mutants -j 4``) pass at
``6d9890f`` at both levels, into ``build/signoff/credit-pool-6d9890f`` and
``build/signoff/credit-part-6d9890f``, with ``bench_latency_cycles`` 24 and
``bench_lookups_per_kcycle`` 2000. Their coverage and mutant figures are in
the tables below. The gate-level runs and the four-state runs were not
repeated with ``burst_shapes``.

Gate-level runs
---------------

Sign-off's ``gatesim`` check runs all twelve runs on the synthesized and
the final netlist of a level, from all ones and from three random starts,
so 96 runs per level. At the partition every ``emt_part`` instance is a
netlist, and at the pool the top is. Both levels pass at ``6897a8b``, in
530 s at the partition and 380 s at the pool, most of it spent building.
They pass again on the netlists of both levels after their ECO rounds. No run took longer than 16.8 s (``ecc`` on the
partition's final netlist). ``runs/gatesim.rst`` names the netlists and
gives the times of each run.

Before that commit the check never gave a verdict, because runs from random
and all-ones starts hung in the bench's key searches. The model's read of
an unwritten bucket went through the array's default value, which such a
start fills, so every bucket looked full. The searches take no simulated
time, and the watchdog could not end them. The model now reads only
buckets and rows that were written, and each search fails after 100,000
draws. None of the runs is slow on the netlists.

A start is repeated in RTL with the bench of ``tb/run_bench.sh``, for
example::

    build/tb/obj/emt_tb +test=false_hit +verilator+rand+reset+1
    build/tb/obj/emt_tb +test=false_hit +verilator+rand+reset+2 +verilator+seed+2

The twelve runs pass in RTL from the same four starts. Every run printed the
same ``CHECK`` and ``FIGURE`` lines on the partition's netlists as in RTL
from the same start.

Coverage
--------

Sign-off's coverage check ran with all twelve runs at both levels, with
``signoff run signoff/emt_pool.toml --only coverage -j 4`` and the same for
``emt_part``. The pool's rows at ``bf156e2`` and ``4002f00`` come from
``--only bench,coverage``, into ``build/signoff/tb-pool-before`` and
``build/signoff/tb-pool``, and the rows at ``6d9890f`` from CI's function
checks. From ``fdbba2e`` on the pool's rows include the extra benches
(``[[extra_bench]]``): the row at ``fdbba2e`` comes from the pool's first
whole run on its layouts, with the reset-crossing bench's single-reset
runs, and the row at ``dfc1cca`` from CI's function checks and the pool's
second whole run, with its double-reset run and the counter and full-queue
bench. The partition's row at ``91cedce`` comes from its whole run.

=============  ===========  =======================  =====================
Level          Commit       Lines                    Branches
=============  ===========  =======================  =====================
``emt_pool``   ``c578798``  99.2% (1,013 of 1,021)   99.0% (482 of 487)
``emt_pool``   ``2359b00``  99.0% (1,023 of 1,033)   98.8% (485 of 491)
``emt_pool``   ``bf156e2``  99.0% (1,023 of 1,033)   98.8% (485 of 491)
``emt_pool``   ``4002f00``  99.2% (1,025 of 1,033)   99.0% (486 of 491)
``emt_pool``   ``6d9890f``  99.2% (1,025 of 1,033)   99.0% (486 of 491)
``emt_pool``   ``fdbba2e``  99.1% (1,034 of 1,043)   97.8% (492 of 503)
``emt_pool``   ``dfc1cca``  99.2% (1,035 of 1,043)   98.6% (496 of 503)
``emt_part``   ``c578798``  99.6% (467 of 469)       99.5% (213 of 214)
``emt_part``   ``6d9890f``  99.6% (467 of 469)       99.5% (213 of 214)
``emt_part``   ``91cedce``  99.6% (466 of 468)       98.6% (209 of 212)
=============  ===========  =======================  =====================

The ``shift`` run brought in the clock controller's and reset controller's
test paths, and the ring reset sweep of ``ring_reset`` and the accesses
around core resets in ``core_reset`` the ring node's remaining paths. What is
left is not reached by design, as far as the ports show, and is proposed for
exclusion:

==================================  ========================================
Not reached                         Reason
==================================  ========================================
``emt_cfg_master.sv:217`` and       ``default`` of a case statement, which we
``:348``, ``emt_ring_node.sv:176``  take to be state codes that no
                                    transition produces (the RTL owner
                                    should confirm)
``emt_cfg_master.sv:336``, else     the top's BIST finishing after the
                                    partitions'. Its register files have 64
                                    rows against 256 in the partitions'
                                    SRAMs, so it always finishes first.
``emt_part_counter.sv:39``          the carry into a counter's upper half,
                                    which needs 65,536 events of one counter
``emt_part_counter.sv:36`` and      a gated clock edge with neither reset nor
``emt_part_cfg.sv:139``, else       event (register write), which the
                                    gate's enable does not let through
==================================  ========================================

From ``9d849f0`` on, a partition access takes one more cycle, and the core
resets of ``core_reset`` stopped meeting the ring node in ``WAIT_ACK_LOW``,
so the branch at ``emt_ring_node.sv:138`` went unreached at ``2359b00`` and
``bf156e2``. The reads behind a write's response, added at ``4002f00``,
reach it again. A request that the bench sends after a response reaches
the node only once the acknowledge is back low, so the node stays in that
state for a single ring cycle. In a private copy of the bench that printed
the node's state, 4 of the 16 pairs of gap and delay met that cycle. With
that branch changed in a private copy of the RTL to answer status 0, the
run failed with ``BENCH FAIL core reset: read 1 ring cycles after a write's
response, met by a reset 0 cycles after it, gave status 0 data 00000000``.

Not tested
----------

* Scan chains. In RTL the chains are not stitched, so the ``shift`` run
  shows only the protocol, the reset bypass and the recovery. Shifting data
  through the chains is left to the scan simulation of the flow. The bench
  drives random ``scan_en`` and scan inputs in ``rewrite`` to show that they
  are ignored in functional mode.
* Counter wrap. The counters would need 2^32 events.
* Table writes across a core reset in ``emt_tb``. The specification lets a
  write in progress be lost, so ``emt_tb`` makes no table write near a core
  reset. The reset-crossing bench does (see below).
* Response timing on the ring. The bench checks that forwarded words leave
  exactly two cycles after they arrive and that a response is not split, but
  not that it leaves in the first two free output cycles, because the time at
  which the core finishes an access is not specified.
* Staging registers after a core reset. A core reset sets them to 0, but
  ``emt_tb`` writes all four words before the first ``ENTRY_WRITE`` after a
  reset, and the reset-crossing bench accepts either content, so neither
  checks the 0.
* Other values of ``QUEUE_DEPTH`` than the one in ``emt_pkg``. The bench
  may not override parameters.

Known failures
--------------

None of the twelve runs fails at ``c578798``, nor at ``4002f00`` in
sign-off's bench check (``build/signoff/tb-pool``). ``core_reset`` failed
until commit ``74aedcf``, because a read of ``ID`` met by a core reset 8 to 10
cycles after its request came back with status 0 and data 0. That commit
keeps the core half's read data and status through the reset. Before
``6897a8b`` the bench hung from all ones in every run that searched for a key
with a free slot, and from a random start in every run that searched for an
empty bucket (see Gate-level runs). Sign-off's mutant check could not start
at ``4acb810``, because its runs with no mutant on failed on the instrumented
netlist after slot writes. It runs now (see Mutants). Before commit
``7ded10b`` the bench itself failed ``core_reset`` at clock periods of 1.3
and 2.0 ns. It looked for ``lkpN_ready`` right after a reset, took the ready
of before the reset as the release, and read ``ID`` with the core still in
reset. It now waits out the reset window first.

These weaknesses are known:

* The ports do not show which of the sixteen reads behind a write in
  ``core_reset`` met the ring node in ``WAIT_ACK_LOW``, because a read met
  on its way into the core also ends with status 1, and at 0.909 ns all
  sixteen do. Only the coverage report shows that the branch was reached.
  The copy that printed the node's state saw the branch taken in
  ``core_reset`` at clock periods of 0.8, 1.3 and 2.0 ns as well, where the
  run also passes.
* The ``shift`` run judges nothing in test mode (``7ff6016``), so on a
  netlist with stitched chains it shows only that the pool recovers after
  test mode. It passes on both final netlists (``runs/gatesim.rst``).
* The ports' random offers depend on the order of their draws at one edge
  (see Bench). On the pool's final netlist they came out swapped, so the
  counts that a run prints can differ between builds of the same design.
* ``one_port_rate`` asks for 330 results per 1000 cycles, a margin below
  the 375 that three credits give on the key-store bank's loop of eight
  cycles. The specification sets no rate for one port on one partition, so
  the bar follows the derived loop and the decision of review row 14 to
  keep three credits.
* ``correction_every_bit`` corrects each row position in two partitions,
  not in all eight, to stay within the bench's time. A mutant of the
  decoder in one partition is therefore caught for a quarter of the
  positions only.
* The no-fence half of ``move_into_verified_slot`` shows a miss only when a
  retry falls between the two slot writes (9 of 207 lookups at
  ``c578798``). A design with other timing may show none, and the run does
  not require one.

Before commit ``5e91a04`` every run reported failed ``overflow`` assertions
of ``emt_req_queue`` at the first clock edge in the simulator's four-state
mode, because ``disable iff (!rst_n)`` did not hold while ``rst_n`` was X.
That commit disables them while reset is unknown.

Mutants
-------

Sign-off's mutant check ran at both levels with ``signoff run
signoff/emt_pool.toml --only mutants -j 4`` and the same for ``emt_part``. A
mutant in the pool's draw sits in one instance, and one in the partition's
draw in every partition at once. The bars are 26 of 30 drawn over all
modules and 14 of 20 in control logic.

=============  ===========  ==================  ==================
Level          Commit       All drawn           Control logic
=============  ===========  ==================  ==================
``emt_pool``   ``734d5be``  26 of 30            17 of 20
``emt_pool``   ``62baedb``  27 of 30            17 of 20
``emt_pool``   ``d9dfb66``  27 of 30            17 of 20
``emt_pool``   ``c578798``  28 of 30            17 of 20
``emt_pool``   ``2359b00``  28 of 30            17 of 20
``emt_pool``   ``6d9890f``  28 of 30            17 of 20
``emt_pool``   ``fdbba2e``  26 of 30            17 of 20
``emt_pool``   ``dfc1cca``  27 of 30            18 of 20
``emt_part``   ``882fb6f``  25 of 30, failed    16 of 20
``emt_part``   ``62baedb``  27 of 30            17 of 20
``emt_part``   ``d9dfb66``  29 of 30            17 of 20
``emt_part``   ``c578798``  29 of 30            17 of 20
``emt_part``   ``6d9890f``  29 of 30            17 of 20
``emt_part``   ``91cedce``  29 of 30            17 of 20
=============  ===========  ==================  ==================

The runs with no mutant on pass at both levels. They last failed on the
instrumented netlist at ``4acb810``, before commit ``2dc4aaa`` changed how
the hash bank merges a slot into its row.

Each survivor was answered with a test where one could see it at the
ports:

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Survivor
     - Test added
     - Outcome
   * - Pool: the hash bank's grant in ``u_part3`` always favours port 1
     - ``bank_alternation``, then ``shared_bank_bursts``
     - The response credits keep each port below the bank's rate, so the
       shares stay even. In shared bursts port 0 falls three cycles behind,
       and with a bound of two cycles it is caught from ``c578798``
       (``worst latency 22 on port 0 and 19 on port 1 at partition 3``).
   * - Pool: the decoder's flip of one row position in ``u_part3`` never
       fires
     - ``correction_every_bit``
     - caught from ``62baedb``
   * - Pool: the clock controller's divider compare, and group 2's shift
       clock input stuck high
     - none
     - In RTL the chains are not stitched and the core is in reset during
       shift, so nothing of the shift clocks reaches the ports. These need a
       chain flush on a stitched netlist.
   * - Pool ``u_part1`` and partition: the hash bank's slot-write busy flag
       never set
     - ``slot_writes_under_load``, with keys that must hit in the written
       rows
     - survives. We found no effect at the ports. Table accesses come at
       least 15 cycles apart, and a bank serves them before queued lookups.
   * - Pool: an ``ENTRY_READ`` in ``u_part4`` ends like a write
     - ``RB_*`` read back under lookups
     - survives, with no effect seen at the ports
   * - Pool: a reset value in the port 0 key-store queue of ``u_part2``
     - ``reset_with_full_queues``
     - survives, with no effect seen at the ports
   * - Partition: the key compare ignores one byte, or bit 67
     - ``near_miss_keys``
     - caught from ``62baedb``
   * - Partition: bit 3 of a hash queue entry stuck at 0
     - an eight-trip key behind a hot hash bank, and the partition counters
       in ``hot_partition``
     - caught from ``d9dfb66``, by the counters
   * - Partition: the response credits reset to a wrong count
     - ``shared_bank_bursts``, ``one_port_rate``
     - caught from ``d9dfb66``
   * - Partition: the second ``ERR_INJECT`` position always enabled
     - singles with a disabled second position
     - caught from ``62baedb``
   * - Partition: ``RB_KEY`` loaded outside ``ENTRY_READ``
     - ``RB_*`` read back under lookups
     - caught from ``62baedb``
   * - Partition: the decoder flips a data bit for a matching syndrome with
       even parity
     - none
     - survives. It changes only the data of an uncorrectable row, which
       interface.rst leaves open.
   * - Partition: the carry into the upper half of ``CNT_CORRECTED``
     - none
     - survives. It needs 65,536 events of one counter.
   * - Partition: the BIST engine's flush
     - first and last rows of every memory read as zero after BIST
     - survives, with no effect seen at the ports

Two of the checks added here were seen to fail on a bad input in a private
copy of the bench at ``62baedb``. With port 0 offering only 30% of cycles,
``bank_alternation`` gave ``BENCH FAIL bank_alternation: port 0 got 62 of
162 results on partition 5``, and with the key itself in one of the slots,
``near_miss_keys`` gave ``BENCH FAIL near_miss_keys: a key one bit away gave
a hit``. ``shared_bank_bursts`` failed on the partition's mutant with wrong
response credits (``worst latency 32 on port 0 and 28 on port 1 at partition
4``), and the partition counters of ``hot_partition`` on the lost bit of a
hash queue entry (``CNT_VERIFY: read 000006b9 at b819, expected
000006a3``). ``one_port_rate`` and the hit check of
``slot_writes_under_load`` were not seen to fail.

Before sign-off's draw could run, nine faults were put by hand into a
private copy of the RTL at ``4acb810``, one at a time, and every run but
``core_reset`` was repeated on each.

==================================================  ==========================
Fault                                               Runs that fail
==================================================  ==========================
hash bank ``more`` stuck at 0                       ``false_hit``, ``rewrite``,
                                                    ``ecc``, ``backpressure``
key bank hit despite an uncorrectable entry         ``ecc``
forwarded requests keep their hops                  ``ring_reset``, ``ring``
in-flight limit one lower (63)                      ``backpressure``
any ``CONTROL`` write with bit 2 starts the fence   ``commands``
partition reset not stretched                       none
``CNT_CORRECTED`` counts uncorrectable reads        ``ecc``
ports left open during a command                    every run
an error in ``p[7]`` alone not flagged corrected    ``ecc``
==================================================  ==========================

The unstretched partition reset is not seen at the ports, because the top's
own release still holds ``lkpN_ready`` low for as long, so no run can catch
it.

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with Verilator from the file lists in
designs/emt_pool.json and runs every run, or those named on its command
line::

    tb/run_bench.sh
    tb/run_bench.sh ecc ring

Logs go to build/tb/logs, or under the folder that ``BENCH_OUT`` names. A
single run is repeated with::

    build/tb/obj/emt_tb +test=ecc +period_ns=0.909

``+seed=N`` draws other keys and table operations, ``+keep_going`` reports up
to 20 failures instead of stopping at the first, and ``+trace_ring`` prints
every ring word. The simulator's own command for the bench is given in
tools/.
