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
loop in the partition's RTL, and is still open. Rows 15 to 17 are the
counterexamples of the protocol models (doc/protocol_model.rst). Bench runs are named by the
testbench's ``+test=`` argument.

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
       the crossing return to idle, and a request is never executed twice
       ("Crossing to the core" in doc/interface.rst).
     - bench run ``core_reset`` (ring accesses during a core reset)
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
     - A bank takes its response credit when it starts a lookup, two cycles
       before the response register, so the credit comes back about five
       cycles after it was taken. With three credits one partition answers
       one port at most three times in five cycles, and a same-port burst to
       one partition falls two cycles further behind for every three lookups
       after the third.
     - low
     - None yet. A burst of up to about a dozen such lookups stays within 24
       cycles on the 16-cycle plan. The choice between five credits and
       taking the credit at the response register changes the interface's
       ``RESP_CREDITS`` or the bank pipeline, so it is left open.
     - bench run ``latency`` (same-port bursts to one partition)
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
