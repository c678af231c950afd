Reset crossing repair, and both levels laid out again
=====================================================

This record covers the repair of the ring crossing's core-reset handling
(RTL at 30d0e40), the partition's SRAM placement against the M4.S.2 misses of
the clock-gated layouts, the pool ECO's scan-output margin, and the layouts
that follow: the partition of 91cedce's flow and the pool of fdbba2e's flow,
each with its ECO round, in the working build. The layouts before are those
of ``runs/gating_547edbc.rst``.

The failing case
----------------

A ring write answered with status 1 ("core in reset") could act after a
short core reset. Clocks at their rated values (``clk`` 909 ps, ``ring_clk``
5 ns), ``ring_rst_n`` high: the node takes a write of ``ERR_INJECT`` of
partition 7, and ``rst_n`` is low on one ``clk`` edge about 3.2 ns after the
header. The node answers status 1, yet ``ERR_INJECT`` then reads the written
value. Writes of ``ENTRY_WRITE`` (a live entry overwritten with key 0,
action 0, since the reset had cleared the staging registers) and of
``CONTROL`` = 2 (the table clear ran after the reset) did the same.

Cause: the ring half learnt of the core reset only through its two-flop
synchronizer on ``ring_clk``, two to three ring edges (10 to 15 ns) after the
reset began, while one low sample of ``rst_n`` holds the core in reset for 11
``clk`` cycles (10 ns). Until it saw the reset, the ring half raised
requests. The core half, armed again by the first low sample of the request
after its reset, took one of them and executed it; the ring half then saw
the reset, dropped the request and answered status 1.

The bench, before and after
---------------------------

``tb/emt_reset_xing_tb.sv`` (bd7777d) sweeps a one-edge core reset 0 to 15
``clk`` cycles after the write's data word reaches the ring, for each of the
three writes, with the ring period stretched between 5.0 and 5.4 ns so that
every eighth of the ``clk`` period is met (doc/verification.rst,
"Reset-crossing bench"). Built in Verilator as ``tb/run_bench.sh`` builds the
locked bench.

On the RTL of 93fd2a1 every run fails. Run ``+seed=1``::

  BENCH FAIL ERR_INJECT write 1470cc84 to 8806, reset 0 cycles after the data word, ring phase 872 ps, status 1: ERR_INJECT reads cc84 after the reset
  BENCH FAIL CONTROL clear write 00000002 to 0001, reset 0 cycles after the data word, ring phase 384 ps, status 1: STATUS 00000001 after the reset, lookup ports closed again
  BENCH FAIL CONTROL clear ... reset 0 cycles ..., ring phase 384 ps, status 1: every table erased
  CHECK ERR_INJECT: 16 writes, 16 ended with status 1, 0 with status 0, 0 took effect, 1 caught acting after the reset; ring phases in 8 of 8 eighths of clk
  CHECK ENTRY_WRITE: 16 writes, 16 ended with status 1, 0 with status 0, 0 took effect, 0 caught acting after the reset; ring phases in 8 of 8 eighths of clk
  CHECK CONTROL clear: 16 writes, 16 ended with status 1, 0 with status 0, 0 took effect, 2 caught acting after the reset; ring phases in 8 of 8 eighths of clk
  BENCH FAIL 5 violations

``+seed=3`` also caught an entry overwritten with key 0, and the fourth run
(``+seed=4 +offset_step=3``) fails there too. The simulator's four-state
run of ``+seed=1`` fails with 6 violations.

The repair (30d0e40): the core half sends a reset notice that rises with a
core reset and falls only once the core has left reset and the ring half has
echoed it; the echo rises on the ring edge at which the ring half acts on
the notice, so every request raised before is down by then. The core half
takes requests again only once the echo has fallen. A reset that meets a
falling notice raises it again only after the echo has fallen
("Crossing to the core" in doc/interface.rst). On that RTL every run
passes, in Verilator and in the simulator's four-state mode::

  CHECK ERR_INJECT: 16 writes, 16 ended with status 1, 0 with status 0, 0 took effect, 0 caught acting after the reset; ring phases in 8 of 8 eighths of clk
  CHECK ENTRY_WRITE: 16 writes, 16 ended with status 1, 0 with status 0, 0 took effect, 0 caught acting after the reset; ring phases in 8 of 8 eighths of clk
  CHECK CONTROL clear: 16 writes, 16 ended with status 1, 0 with status 0, 0 took effect, 0 caught acting after the reset; ring phases in 8 of 8 eighths of clk
  CHECK end of reset: 6 ERR_INJECT writes, 3 ended with status 1 and changed nothing (the latest reached the node 2 ring cycles after lkpN_ready rose), 3 completed (the earliest 3 ring cycles after)

and in the fourth run, which reaches writes that complete::

  CHECK ERR_INJECT: 16 writes, 8 ended with status 1, 8 with status 0, 0 took effect, 0 caught acting after the reset; ring phases in 8 of 8 eighths of clk
  CHECK ENTRY_WRITE: 16 writes, 10 ended with status 1, 6 with status 0, 10 took effect, 0 caught acting after the reset; ring phases in 8 of 8 eighths of clk
  CHECK CONTROL clear: 16 writes, 6 ended with status 1, 10 with status 0, 0 took effect, 0 caught acting after the reset; ring phases in 8 of 8 eighths of clk

Twelve more seeds with three rounds each (576 writes of each kind) and a
sweep in steps of 3 cycles up to 45 were run outside the bench's list and
found nothing. The twelve runs of the locked bench pass on the new RTL. At
most two ``ring_clk`` cycles after ``lkpN_ready`` rose was an access seen
to end with status 1; doc/interface.rst gives the bound of six at the rated
clocks.

Partition: M4.S.2 at an SRAM's pin edge
---------------------------------------

The pool's DRC on the layouts of 547edbc found 82 markers of M4.S.2 (40 nm
horizontal M4 spacing) along the east pin edge of ``u_hash.g_sram[0]`` in
each partition. One KLayout rule (the flow deck's M4.S.2 line) run over the
partition's GDS alone found 34 pairs at x = 71.092 and 71.128 um. The VSS
strap at 70.98 to 71.10 um crosses the SRAM's M4 VSS rails in their last
0.12 um (the rails end 48 nm short of the pin edge at 71.152 um), and the
strap's V4 via leaves its M4 36 nm from the wires that start at the 24 nm
deep pins. The narrower outline of the gated partition had brought the edge
there. 91cedce steps a macro west by the placement grid (0.432 um) until the
last 0.12 um before its pins is clear of the strap pattern; only
``u_hash.g_sram[0]`` moves, to 54.000 um. The same rule finds no marker in
the rebuilt partition, nor in the rebuilt pool's GDS (all 2.56 million M4
shapes). Sign-off's DRC of the pool then passes on its 534 windows.

Partition whole run
-------------------

``signoff run signoff/emt_part.toml -j 6 --record`` on the layout of
91cedce's flow with its ECO round: **SIGNOFF PASS**, 28 checks. Setup
+101.1 ps (SS), hold +9.7 ps (FF), IR drop 0.32% VDD and 0.40% VSS,
32.07 mW at the workload, die 21,679 um2. Mutants 29 of 30 and 17 of 20,
coverage 99.6% of lines and 98.6% of branches.

Pool layout and ECO round
-------------------------

The pool of fdbba2e's flow (RTL of 30d0e40, the partition above). Global
route overflows 87 gcell edges before its repairs and 91 after, which the
detailed router clears (55 on the layouts of 547edbc). The top's root has
3 delay steps (4 before).

The ECO round first ran with scan outputs repaired to 60 ps; sign-off's
extraction read 62.1 ps of hold at ``scan_out[31]`` in ``shift`` at FF
before the round, so that margin would have added nothing, and the round was
discarded before sign-off read it. With 100 ps (fdbba2e) the round put hold
steps at 93 endpoints, 29 of them scan outputs, 4 steps at
``scan_out[31]``, and resized one driver for slew.

Pool whole run
--------------

``signoff run signoff/emt_pool.toml -j 11 --record`` on that layout, with the
partition's PASS run beside it: 28 checks passed; **drc failed only on its
pending row**, which named the M4.S.2 misses and now had nothing under it
("nothing fails under the pending row emt_pool:drc: remove the row"). The
deck itself ran 258 rules on 534 of 2,670 windows with no marker that
stock blocks do not also break. Figures: setup +60.2 ps (SS), hold +10.1 ps
(FF), IR drop 1.23% VDD and 1.01% VSS, 295.9 mW at the workload (goal 370),
throughput 2.00 lookups a cycle, latency 24, levels PASS. The row was
removed, as was the flat-timing row below.

Coverage was 99.1% of lines and 97.8% of branches, but the part of the new
crossing that handles a reset meeting a falling notice (``LINK_RELEASE``'s
reset branch and ``LINK_RENOTIFY``) was reached by no bench. Mutants caught
26 of 30 (the bar) and 17 of 20; the survivors were in the partitions'
hash bank, counters and key bank, a queue's and an SRAM's clock-gate
enables, and the clock controller.

Two benches answered these (doc/verification.rst). dcdeab9 adds a run with
two one-edge resets 10 to 60 cycles apart to the reset-crossing bench: 204
pairs per run pass, and Verilator's coverage shows both lines reached. A
copy of the RTL that takes the old echo after a reset meets the falling
notice passes that run at the rated clocks; it was caught only with ``clk``
at 0.5 and 0.4 ns, since at 0.909 ns against 5 ns the node cannot see the
short low notice on two edges while the core is out of the second reset.
dfc1cca adds the counter and full-queue bench, which catches survivors 99
and 8 on sign-off's instrumented build; the other five change no port value
under legal stimulus.

Second whole run
----------------

``signoff run signoff/emt_pool.toml -j 11 --record`` again on the same
layouts at dfc1cca, with the two pending rows gone and both extra benches:
**SIGNOFF PASS**, 29 checks, the pool's first. The figures are those above;
coverage 99.2% of lines (1,035 of 1,043) and 98.6% of branches (496 of
503), mutants 27 of 30 and 18 of 20 (survivors 18, 23, 26, 97 and 100).
DRC passed on its 534 windows; ``--only drc --seed 2`` on the pool and
seeds 2 and 3 on the partition passed on further windows.

CI (``.ci/run`` on a clean clone of dfc1cca with an empty HOME) passed 6 of
6 steps: the pool's function checks in 487 s, with 27 of 30 and 18 of 20
mutants caught.

Not made
--------

No release run and no hand-off views of these layouts: release 1.1, one
``make signoff`` from a fresh clone with the lock beside it, is still to be
made. The ECO round's scripts are those of the flow; no ECO or metal patch
stands outside it for these layouts.

Own checks
----------

On the final views of both levels with sign-off's extraction from their
whole runs (``make check-*``), every check passed:

* Flat timing: least setup +60.6 ps (func, SS), least hold +2.4 ps in
  ``shift`` at FF, at lookup key inputs of port 1; ``scan_out[31]`` is no
  longer among the worst (it missed by 13.7 ps on the layouts of 547edbc).
* Clock tree: ``clk`` 500.7 ps with 78.5 ps of skew at SS (302.3 ps, 58.6 ps
  at FF); shift clocks 535.8 to 605.3 ps with 51.1 to 59.3 ps of skew; the
  controller's registers apart (pending row).
* Select flight: ring side done at F+3.91 at SS, 1,363.5 ps before F+6.
* Cells: partition 18,605 (SLVT 2.1%, hold buffers 5.92% of area), top
  52,641 (SLVT 22.4%, hold 2.71%), pool 201,481, 54 macros.
* Scan shift: 224 of 224 chains intact, 160 to 298 flops, 661 output changes
  all at their group's shift edges. Four-state run: pass.
* Pool IR solve 0.44% VDD, 0.52% VSS. Shift IR by sign-off's ir check:
  partition 0.077% VDD, 0.076% VSS (28.83 mW); pool 1.10% VDD, 0.91% VSS
  (250.9 mW).
* Every bad-input case of ``make check-cases`` was caught (nine of nine).
