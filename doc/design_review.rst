Jubail-EMT design review
========================

Before design work the plan was reviewed against the requirements alone.
Concrete cases were worked through it step by step, and its budgets were
recomputed: field widths, per-bank load, false-hit rate, partition area, pin
counts, strip wiring, the clock insertion sum, the IR split, the port budgets
and the macro count. These came out close. Every fault that could be shown
with a failing case is listed below with the fix that went into the plan and
the test or run that covers it. Rows 1 to 9 come from that review, and rows 10
to 13 from a second review of the software rules, the test clocking and the
error reporting. Row 14 was found afterwards by counting the response credit
loop in the partition's RTL, and its credits are left as they are in this
release. Rows 15 to 17 are the counterexamples of the protocol models
(doc/protocol_model.rst). Rows 18 to 26 come from a review of the pool's new
clock distribution (the specification's "Clock distribution" and
doc/clocking.rst), given only the requirements and those sections. Row 27
was found afterwards by the select flight check of row 24. Rows 28 to 35
come from a review of the clock-gating plan (the specification's "Clock
gating" and "Power at the workload"), given only the requirements, the
specification and doc/clocking.rst. The same review worked the first access
after each reset, an access in the cycle that its gate opens, the two
capture pulses, a March C- element on an SRAM and a register file, scan
shift and a read a cycle after the clock stops, and found no other fault.
Bench runs are named by the testbench's ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Slot 1 holds a false hit and slot 5 holds key K. While a lookup of K
       verifies slot 1, software moves K to slot 0 and clears slot 5. A retry
       that searches only the slots above 1 misses K, although K was in the
       table all along.
     - medium
     - A retry excludes only the slots already verified false and reads the
       whole current bucket. A lookup makes at most eight verify trips.
     - bench run ``false_hit`` (retries of up to eight trips) and bench
       run ``rewrite`` (``reuse_under_fence``, a key copied to a lower slot
       during lookups)
   * - 2
     - The SRAM has no write mask. Rewriting entry (K1, A1) to (K2, A2) word
       by word passes through (K1, A2), and a lookup of K1 that already holds
       the pointer returns A2, the action of another key.
     - medium
     - A key-store entry is staged from four bus words and written as one row
       with fresh check bits. A slot write is a read-modify-write of one row.
     - bench run ``rewrite``
   * - 3
     - Two hash responses arrive while the key read port serves a retry and
       every register file is busy. Their pointers have nowhere to wait, so
       the top would have to refuse a response.
     - medium
     - Each port has a verify queue of index and pointer, issued oldest
       first. A hash-response credit goes back only while the queue has room.
     - bench run ``hot_partition`` (a key-store bank out of credits).
       Protocol model in doc/protocol_model.rst, not yet written.
   * - 4
     - The top holds about 7,000 to 9,500 flops, but 24 chains of 300 hold
       only 7,200.
     - high
     - The top has 32 chains, all on ``shift_clk0``. The first synthesis
       settles its flop and cell count.
     - floorplan check in CI (chain length and group), scan shift
       simulation (not yet written)
   * - 5
     - A table clear starts while lookup L is in flight. L's key row in the
       top and the key-store row that its pointer names are both zeroed. An
       all-zero row is a valid codeword, so L returns a hit with action 0.
       BIST does the same.
     - medium
     - Clear and BIST close both lookup ports, wait until both in-flight
       stores are empty, and reopen the ports when done. Clear touches only
       the partitions' tables.
     - bench run ``commands`` (clear and BIST in mid-traffic)
   * - 6
     - A 2-cycle ``rst_n`` pulse arrives in mid-traffic. The top restarts
       while ``u_part0``, 3 cycles behind, still pops requests. Late credits
       raise a counter to 11 for an 8-entry queue, and a stale response for
       index 0 is taken by the new lookup with index 0.
     - medium
     - The core reset is stretched to at least 8 cycles, the partitions leave
       it before the top, and ``lkpN_ready`` stays low until every partition
       reports that it is out of reset.
     - bench run ``core_reset`` (1-, 2- and 60-cycle pulses in mid-traffic,
       a lookup in the first cycle after ``lkpN_ready`` rises)
   * - 7
     - The phase of the shift divider is unknown at the pool's boundary and no
       port carries a shift clock, so the tester's scan data can race the
       first flop of every chain.
     - medium
     - The divider is held clear while ``scan_en`` is low. ``shift_clk0``
       first rises a fixed number of ``clk`` edges after ``scan_en`` is
       sampled high, and ``shift_clkN`` 2N edges later. Each group's scan
       ports are constrained against its own shift clock.
     - shift-mode timing at sign-off, scan shift simulation (not yet written)
   * - 8
     - With two flops on each crossing the response credit loop takes 5
       cycles. Five back-to-back lookups of one port to one partition wait
       for credits, and the fifth takes 26 cycles. The latency table also
       counted on a bypass of the result store.
     - medium
     - One flop per crossing, about 0.3 ns of wire for 465 um. Three
       response credits cover the three-cycle loop. The latency table is 16
       cycles with 8 spare, without a bypass.
     - bench run ``latency``, including same-port bursts to one partition
   * - 9
     - Each SRAM has 267 signal pins on M4 and blocks M1 to M4. With the bank
       logic west of the SRAM row, about 1,236 nets must cross the row over
       about 1,220 usable tracks.
     - medium
     - The pair channels are 20 um wide and hold the bank datapath, so about
       540 nets cross the row.
     - global route of ``emt_part`` without overflow, recorded in runs/ (not
       yet run)
   * - 10
     - Slot 2 holds key J and slot 5 holds K with equal digests. A lookup of K
       verifies slot 2 while software writes K into slot 2 and clears slot 5.
       The retry excludes slot 2, finds slot 5 empty, and misses K. Likewise
       a verify of K waiting in a queue reads the old entry after software
       has copied K to a new slot and entry and reused the old entry.
     - medium
     - Software follows "Moving or deleting a key" in doc/interface.rst. It writes the new
       entry and slot, starts the fence (``CONTROL`` bit 2), waits for
       ``STATUS`` bit 4 to fall, and only then clears the old slot and reuses
       the old entry.
     - bench run ``false_hit`` (a key moved within its bucket under the
       fence) and bench run ``rewrite`` (``reuse_under_fence``, the old entry
       reused for another key)
   * - 11
     - ``scan_en`` falls in the middle of a shift round. The staggered shift
       clocks stop at once, so some groups lose their last shift or take an
       extra one.
     - high
     - After ``scan_en`` falls the divider finishes the round through the
       full pulse of ``shift_clk3``, and the internal scan enable stays high
       until then. The wait before capture is given in doc/clocking.rst.
     - ``make check-scan-shift`` (doc/checks.rst), which drives each group
       at its documented phase and drops ``scan_en`` inside a round
   * - 12
     - A core reset without a ring reset loses a ring access in the crossing,
       or leaves the ring node waiting for an acknowledge that never comes.
     - medium
     - An access that meets a core reset ends with status 1. Both halves of
       the crossing return to idle. The core's reset notice stays up until
       the ring half has echoed it, and the core half takes requests again
       only after that, so a request raised before the ring half saw the
       reset is never executed, and none is executed twice ("Crossing to
       the core" in doc/interface.rst). The crossing's registers have no
       reset value. A core reset that sees the ring half in reset raises
       the notice whatever their state, so they are known after both
       resets in a four-state simulation of the netlist too.
     - bench run ``core_reset`` (reads of ``ID`` during and around core
       resets); the reset-crossing bench ``emt_reset_xing_tb``
       (``ERR_INJECT``, ``ENTRY_WRITE`` and table-clear writes met by a
       one-edge core reset 0 to 15 cycles after the request, at every
       eighth of the ``clk`` phase, and by ring resets); ``make
       check-four-state`` on the RTL and on both final netlists
   * - 13
     - Slot 1 names an uncorrectable entry and slot 5 holds K. The retry finds
       K, and its verify hit writes the result without the error, so
       ``resN_error`` is lost.
     - medium
     - Each in-flight entry has a sticky error flag in flops. It clears at
       accept, is set by every uncorrectable verify, and drives
       ``resN_error`` at retire.
     - bench run ``ecc`` (an uncorrectable entry in slot 0, then the key in
       slot 4)
   * - 14
     - A bank takes its response credit when it grants a lookup, three edges
       (hash bank) or four (key-store bank) before its response register, and
       gets it back four edges after that register, one more than row 8
       counted, so the loop is seven cycles on the hash trip and eight on the
       verify trip (specification, "Response credits"). With three credits one
       partition answers one port at most 375 times per 1000 cycles with hits,
       and a same-port burst to one partition waits 5 cycles (hits) or 4
       (misses) longer for every further group of three lookups. Bursts of 3, 6
       and 12 hits to one partition took 19, 24 and 34 cycles at worst against
       19 spread over the partitions (``burst_shapes`` at 6d9890f), and one
       port got 378 results per 1000 cycles from one partition
       (``one_port_rate``).
     - low
     - The credits stay at three in this release. More credits, or taking the
       credit at the response register, change ``RESP_CREDITS`` or the bank
       pipeline and so the partition's interface and RTL after the freeze, and
       both levels would have to be rebuilt and signed off again. The latency
       bound is still met. The ``latency`` run at 6d9890f, with five-lookup
       bursts, gives 24 cycles against 24, a burst of up to six hits to one
       partition stays within 24, and interface.rst leaves credit waits out of
       the bound. Throughput is met at 2000 lookups per 1000 cycles against
       1800 (``workload`` at 6d9890f), because uniform random keys send a port
       about 125 lookups per 1000 cycles to each partition, a third of what the
       loop allows. The loop matters only if the bound is to cover same-port
       bursts of seven or more hits to one partition, or if traffic sends
       one port more than about 375 lookups per 1000 cycles to one partition
       for long. Full rate for one port on one partition needs eight credits on
       the verify trip and seven on the hash trip, or four on each if the banks
       take the credit at the response register.
     - bench run ``latency`` (``burst_shapes``, and five-lookup bursts),
       ``one_port_rate`` in ``hot_partition``
   * - 15
     - A lookup verifies slot 0 false and its retry waits. Software deletes
       the key in slot 0 and moves key K from slot 1 into slot 0. The retry
       excludes slot 0 and misses K, although K was in the table in every
       state.
     - medium
     - The fence rule of "Moving or deleting a key" in doc/interface.rst.
       The mask rule alone cannot prevent it.
     - bench run ``false_hit`` (``move_into_verified_slot``, with and without
       the fence)
   * - 16
     - A lookup holds the pointer of a key that software then deletes, and
       software writes a new action into that entry. The lookup returns the
       action written after the delete.
     - low
     - A deleted key's entry is reused only after a fence that started after
       the delete (doc/interface.rst).
     - bench run ``rewrite`` (``delete_then_rewrite_entry``)
   * - 17
     - A hash miss and an older lookup's verify response complete in the
       same cycle, and both would write the result register file, which has
       one write port.
     - medium
     - A hash miss completes in the entry flops alone. Only verify responses
       write the result file.
     - bench run ``latency`` (``miss_and_verify_same_cycle``)
   * - 18
     - ``scan_enable_out_q`` takes ``shift_busy``, which is decoded from the
       divider's registers on the unpadded root. Its own clock arrives about
       500 ps later, so the path misses hold by about 400 ps in every mode
       with a test mode (sign-off on the first routed layout: -274 ps SS,
       -171 ps FF).
     - high
     - The path is named in the specification. A chain of 16 BUFx2 ahead of
       the register's input, sized at the fast corner by the ECO round's hold
       steps, with 897 ps of setup to spare.
     - sign-off's slack check, hold in every mode at every corner
       (``runs/pool_clock_4df28be.rst``)
   * - 19
     - Requirement 5 exempts no sink from the 100 ps skew limit. The divider
       and select registers sit at about 40 ps, 500 ps ahead of the latest
       registers. The divider cannot be balanced, since a shift clock would
       then arrive at about 1,140 ps. That argument does not cover the two
       capture sequencers or ``scan_request_q``.
     - medium
     - In part. The core sequencer moves to a delayed branch, after
       sign-off's port skew check read it 443 ps off the scan ports' other
       registers while it ended a chain on the unpadded root. The ring
       sequencer and ``scan_request_q`` still count against the insertion
       limit only, with the divider and the selects, and the skew that
       counts them is listed in ``signoff/pending``
       (``clock-controller-skew``).
     - ``make check-clock-tree`` (reports the controller's latest register
       separately)
   * - 20
     - The SRAM lead is not given at either corner. If it is 25 ps at the
       fast corner, the SRAM's 50 ps hold needs 38 ps of clock-to-output and
       wire on about 7,500 SRAM input pins, so "few hold buffers" is not
       shown.
     - medium
     - The partition's hold repair adds the buffers, within its hold-area
       limit. The lead is measured and stated with the partition's tree.
     - the partition's sign-off run (hold at FF) and ``make check-cells``
       (hold area)
   * - 21
     - The ring domain's registers in shift pass the divider and the ring
       mux's shift input. With an unpadded trunk they would arrive about
       156 ps ahead of group 0, and the ring-to-core paths timed in shift
       would need that much hold delay.
     - medium
     - The ring mux's shift input is padded to group 0's registers. The
       remaining 20 to 36 ps at the fast corner, on the core-to-ring paths in
       shift, take hold steps in the ECO round.
     - ``make check-clock-tree`` in shift (ring registers among shift_clk0's
       sinks) and sign-off's slack check in shift
   * - 22
     - The trunk's 211 ps carries no derate, though the budget says it does.
       Derated it is about 222 ps, which leaves 49 ps in func and 39 ps in
       shift.
     - low
     - The budget's trunk row is derated.
     - the specification's budget table
   * - 23
     - The far trunks carry about 45 ps of wire, but the near trunks and the
       top's root are padded with cells. At the fast corner the cells run
       about twice as fast and the near partitions and the top come about
       23 ps early.
     - low
     - Measured. ``make check-clock-tree`` now times every mode at the fast
       corner too, with the same limits. On the pool of 92be879's flow with
       its ECO round (build of 0dd4569) the skew at FF is 65.5 ps on ``clk``
       and 82.6 ps on shift_clk0, against 72.6 and 97.9 ps at SS, so the
       early near trunks stay within 100 ps. Hold at the fast corner is
       met by sign-off's run, with the ECO round's steps where it was short.
     - ``make check-clock-tree`` at SS and FF (doc/checks.rst) and
       sign-off's slack check at FF
   * - 24
     - ``shift_select_q`` switches at F+3.5 beside the ``clk`` pin and drives
       the ring mux select and the ring gate's test enable at the south
       edge. Case analysis fixes both pins, so static timing never checks
       that flight, and the tester may raise ``ring_clk`` at F+4.
     - low
     - The select's flight is measured with the case analysis taken off:
       838.8 ps at SS and 448.7 ps at FF from the falling edge at the ``clk``
       pin to the ring mux and gate, on the pool of 92be879's flow with its
       ECO round (build of 0dd4569). With one ``clk`` cycle of margin the
       tester's first ``ring_clk`` rise after ``scan_en`` falls comes no
       earlier than F+6 (doc/clocking.rst, doc/interface.rst). The bench's
       ``shift`` run releases its two ``ring_clk`` pulses at the rising
       edge F+6 of each scan load, as the rule asks (until the tree of
       72063f6 it released them at the second capture pulse, F+5).
     - ``make check-ring-select``, whose rule part passes at both corners
       and fails with the rule at F+5 (``make check-cases``). On 72063f6 the
       ring side settles at F+4.03 at SS and the check passes as a whole.
   * - 25
     - The rule that keeps clock nets above the leaves on M6 and M7 would
       leave a partition's tree, which has no vertical layer above M5, no
       room.
     - low
     - The rule is set at the pool only. The partitions keep their own
       layers.
     - the pool's and the partition's routing checks in sign-off
   * - 26
     - The partitions close shift at 7.273 ns, the top at 7.272 ns.
     - low
     - None. Shift paths keep more than 300 ps of setup, and hold does not
       depend on the period.
     - sign-off's slack check in shift at both levels
   * - 27
     - ``shift_select_q``'s switch at F+3.5 reaches every clock mux and
       gate of the controller after ``clk``'s rise at F+4 has reached it, by
       140 to 217 ps at SS on the pool of 92be879's flow with its ECO round
       (build of 0dd4569). The first capture pulse then reaches every group
       up to 217 ps late and as much shorter, so the at-speed pair F+4 to
       F+5 loses that time, and the ring mux and gate may pass that edge to
       the ring domain. At FF the selects are 104 to 159 ps early.
     - medium
     - Fixed in 72063f6. The select's AND with ``test_mode`` had been placed
       146 um from the flop and the muxes beside it, on a path that case
       analysis hides from placement and repair in every mode. The gates on
       the select now stand beside the ``clk`` pin with the flop and the
       muxes, and the ring mux's select and the ring gate's test enable run
       to the south edge over chains of trunk buffers. On that layout with
       its ECO round every select is 181 to 282 ps ahead of ``clk``'s rise
       at SS (doc/checks.rst).
     - ``make check-ring-select`` (passes at both corners on 72063f6)
   * - 28
     - A gated group with a synchronous reset sees no edge while the reset
       is asserted, because nothing it counts or loads happens then. Its
       counter or staging register keeps its value through a core reset, and
       after power-up stays unknown, so the injection flags can make
       ``resN_error`` unknown.
     - high
     - Fixed in the plan before the RTL. The counters' and staging
       registers' gates also open while the reset is asserted. The queue
       entries, slots and in-flight entries have no reset and are written
       before they are read.
     - bench run ``core_reset`` (counters and staging registers read after a
       reset in traffic), ``make check-four-state`` on the netlists
   * - 29
     - Some enables are not registers through a decoder: an in-flight
       entry's hash, verify and retry writes pass the response slots'
       round-robin pick and the index mux, and a key file's read enable
       passes the verify issue's credit test. The gate is clocked ahead of
       its registers, so these paths lose that lead.
     - medium
     - The in-flight entries were gated first, with their enables kept;
       after the tree their gates met setup by 30 ps at SS, and the entry's
       init takes the port's input register, not the ``lkpN_valid`` pin.
       They are ungated again for row 31. The key file's read enable is
       kept, and sign-off's slack check passes at SS in every mode on the
       layout of 547edbc.
     - sign-off's slack check at SS on both levels, whose setup paths
       include each gate's enable
   * - 30
     - The gates add a level to the partition's tree. With 30 ps added to
       the derived 674 ps, the latest shift clock sink would exceed 700 ps.
     - medium
     - The partition's tree is built through its gates and balanced by the
       tree builder, and the SRAM gates take the tap buffers' place, so the
       level does not add to every path. On the layout of 547edbc the
       partition's mean register clock is 160.5 ps at SS (157.4 ps in
       release 1.0), the latest ``clk`` sink of the pool 502.5 ps and the
       latest shift clock sink 608.4 ps.
     - ``make check-clock-tree`` on the gated layout of both levels
   * - 31
     - If every partition sink moves 30 ps later and the top's sinks do not,
       the register files' clock pins, which lead the top's registers, could
       lie more than 100 ps ahead of the latest partition register.
     - medium
     - Measured, and it failed in another way: the pool builds its tree
       net by net, so its gated nets were not balanced against the free
       ones, and the gated response slots came up to 173 ps after the top's
       earliest register (``clk`` skew 173.0 ps at SS on the layout of
       38e5e3f). The top's flop groups are ungated again (547edbc), and the
       skew is 88.3 ps on ``clk`` and 69.8 ps on ``shift_clk0``.
     - ``make check-clock-tree`` on the gated pool
   * - 32
     - The top's gated registers capture later than its free registers by
       the gate's delay. Scan links and functional paths from free into
       gated registers lose that time from hold at FF, and paths out of
       gated registers lose it from setup at SS.
     - medium
     - Shown at the pool: the gated retry queue launched its head 70 ps
       late, for 50 of the 64 setup misses after the tree, and then row 31.
       The top's flop groups are ungated again. In the partition, whose
       tree balances its gates, the hold buffers rose from 2.31% to 5.96%
       of its cell area, under the 8% limit.
     - sign-off's slack check in every mode at both corners, ``make
       check-cells`` (hold buffer area)
   * - 33
     - A mutant that ties a power-saving enable high, such as a slot gate's
       or a memory gate's, changes only when a group or macro is clocked,
       which no output shows.
     - medium
     - None in the design. Sign-off's mutant check replaces a mutant that a
       proof shows to change no output, and one that only changes a RAM's
       pins while idle, before it counts survivors. It passed at both
       levels on the gated RTL.
     - sign-off's mutant check on both levels
   * - 34
     - The plan named the top's test enable "scan enable". At the top the
       ``scan_en`` pin falls up to five cycles before the last shift edge,
       so a gate on the pin would stop its flops' last shift.
     - low
     - The top's gates took ``scan_enable_int``, which the top's scan flops
       take too, as the RTL already did. The top has no flop-group gate
       since 547edbc.
     - ``make check-scan-shift``, which drops ``scan_en`` at S+8n-5
   * - 35
     - At 2.00 lookups a cycle the key and result files are read and
       written in most cycles, so their gates may save little, and a
       break-even by group size alone passes gates that lose power.
     - low
     - Decided on the workload's activity: in the run that sign-off's power
       check reads, each register file's ``ren`` and ``wen`` are high about
       20% of the time (release 1.0). The break-even table gives each idle
       share, and the saving is read from the power check.
     - sign-off's power check on both levels (``runs/power_c42612e.rst`` and
       the release record)
