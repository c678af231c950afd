Crossing registers known after both resets, and the pool laid out again
=======================================================================

This record covers the repair of the ring crossing's reset handling at
ebb193f, the four-state check on the netlists that shows it, the new runs
of the reset-crossing bench, and the pool of ebb193f's flow with its ECO
round in the working build. The partition's layout is that of 91cedce's
flow, unchanged (its synthesized netlist came out byte for byte the same).
The layouts before are those of ``runs/reset_crossing_fdbba2e.rst``.

The failing case
----------------

Four-state simulation of the synthesized pool, every register unknown at
the start, clocks at their rated periods (``clk`` 909 ps, ``ring_clk``
5 ns), ``test_mode``, ``scan_en`` and the scan inputs 0. ``rst_n`` and
``ring_rst_n`` are low together for 30 ns, and 200 ns later a read of
``ID`` is sent. ``lkpN_ready`` is 1 and ``ring_out_valid`` 0 until then, but
``u_cfg_master.link_q``, ``reset_notice_q`` and ``u_ring_node.reset_ack_q``
are still unknown. At the ring edge that takes the data word the node's
state becomes unknown, and from then on ``ring_out_valid``,
``ring_out_data`` and, one ring cycle later, ``lkpN_ready`` stay unknown.

Cause: 30d0e40 gave the link state, the notice and the echo no reset value.
They form a loop through both synchronizers (``link_q`` gives
``reset_notice_q``, which crosses through ``u_ring_node/u_sync`` to
``reset_ack_q``, which crosses back through ``u_cfg_master/u_request_sync``
into ``link_q``'s next state). During a core reset an unknown ``link_q``
goes to ``LINK_NOTIFY`` or ``LINK_RENOTIFY`` depending on the echo, itself
unknown, so the loop never becomes known. The RTL run hid it, since
``case (link_q)`` takes its ``default`` branch on an unknown value.

The repair
----------

One register of the loop must be set by a reset for the loop to become
known. Setting the echo by the ring reset (clearing ``reset_ack_q`` while
the node is in reset) changes the rule that the echo runs through the ring
reset. A trial that kept the echo clear until the node's notice
synchronizer held only samples taken after the ring reset failed the
locked bench's start-up read (``signoff run ... --only design,bench``,
``ring: ID read after reset gave status 1``), because the echo then
arrived after the core had left reset. Setting the link state by the core
reset alone skips the wait for a falling echo, which lets an old echo be
taken for a new notice while the ring half runs.

ebb193f sets it only when both halves are in reset. The node sends a flag
that is low while it is in reset (``ring_up_q``, bit 2 of the core's
request synchronizer), and a core reset that sees it low sets the link state
to ``LINK_NOTIFY``. A ring half in reset holds no request, and after its
reset it decides only on samples of the notice taken after the reset, so no
request raised before it saw the core reset can be taken. The echo still
runs through the ring reset, so after the start-up the echo is there when
the core leaves reset, as before. A core reset with the echo low also goes
straight to ``LINK_NOTIFY``, one cycle before ``LINK_RENOTIFY`` would have.
A core reset or a ring reset alone behaves as before. The clock ratio
enters in one case: a core reset that begins in the few ``clk`` cycles
before the core sees the ring reset end needs the notice at the node's
second sample, which holds while the ``ring_clk`` period is at least four
``clk`` periods (5.5 at the rated clocks). That bound comes from reasoning
over the synchronizer delays; no run was made at other clock ratios.

Before and after, four-state
----------------------------

A trial bench (the failing case above, then a table clear, a BIST, a core
reset, a ring reset and a second pair of resets), on the pool netlist from
synthesis with the partition's final netlist::

  30d0e40's final netlist:   FOUR-STATE responses 0, misses 11791   FAIL
  ebb193f, synthesized:      FOUR-STATE responses 45, misses 0      PASS

``make check-four-state`` (f20c67b), which now runs the RTL and the final
netlists of both levels from 30 ns of both resets::

  30d0e40's final netlists:  FOUR-STATE netlist FAIL (no response, 22 faults,
                             2,725 unknown top samples, 2,722 in the
                             partitions, 651 on the ring)
  ebb193f's final netlists:  FOUR-STATE rtl PASS, FOUR-STATE netlist PASS
                             (26 responses each, no unknown sample)

The new bad-input case, ``tests/cases/checks_four_state_ring_up_high.py``,
ties the core's synchronized copy of ``ring_up_q`` high in a copy of the
pool netlist, and the netlist run fails on it as on 30d0e40's netlists.

The netlist run still leaves 34,808 of 51,311 netlist flops unknown at its
end, all data registers without reset (queue entries, in-flight entries,
staging and response registers); none reaches a control output. Started
with one-edge resets that do not overlap (the core reset over before the
ring reset begins), the crossing stays unknown on the netlist; the power-up
overlap of three ``ring_clk`` cycles is therefore in doc/interface.rst
("Resets") and doc/integration.rst.

Benches
-------

The locked bench passes on ebb193f (sign-off's bench check, 16 of 16). The
reset-crossing bench gained ``+ring_reset=1`` and ``+both_resets=1`` (7bb9cd6,
doc/verification.rst): all nine runs pass in Verilator and in four-state
mode. Copies of the RTL with a node that keeps its request on the notice, a
node not cleared by its reset, a late ring release, a stale notice after the
ring reset, or a held echo each fail at least one new run. A core reset
that skips the falling echo still passes every run at the rated clocks, as
before. The RTL of 30d0e40 passes every run, since its fault shows only in
a four-state netlist run.

Pool layout and ECO round
-------------------------

The pool of ebb193f's flow (``make build/flow/emt_pool/eco.stamp``, 17
minutes with its parasitics and ECO round). Global route overflows 89
gcell edges (91 before), which the detailed router clears, and the top's
root has 2 delay steps (3 before). Before the ECO round the flow's
estimates gave setup +49.5 ps and hold -179.7 ps. The round resized no
driver for slew and put 221 hold steps at 86 endpoints (13 at
``scan_enable_out_q``, the rest mostly at the ring node's registers).

Whole runs
----------

``signoff run signoff/emt_pool.toml -j 9`` at ebb193f (development run,
before the bench's new runs): 28 checks passed. ``levels`` failed because
the partition's report predated the RTL change, and ``record`` because the
excepted endpoints rose from 1,014 to 1,022. Setup +49.6 ps (SS), hold
+10.1 ps (FF), IR drop 1.23% VDD, 296.0 mW at the workload, DRC clean on its
534 windows, LVS clean, lines 99.2%, branches 98.6%, mutants 90%.

Recorded runs, after the bench's new runs were added:

* ``signoff run signoff/emt_part.toml -j 12 --record`` at d4e9396 on the
  unchanged partition: **SIGNOFF PASS**, 28 checks, with the same figures as
  before (``runs/signoff.csv`` unchanged): setup +101.1 ps, hold +9.7 ps,
  32.07 mW.
* ``signoff run signoff/emt_pool.toml -j 11 --record`` at 26d7b56:
  **SIGNOFF PASS**, 29 checks, ``levels`` among them. Setup +49.6 ps (SS),
  hold +10.1 ps (FF), IR drop 1.23% VDD and 1.01% VSS, 296.0 mW at the
  workload, DRC clean on its 534 windows, LVS clean. Coverage 99.2% of lines
  and 98.6% of branches; mutants 27 of 30 and 18 of 20, the same five
  survivors as before (18, 23, 26, 97 and 100).

=====================  ======================  ======================
Pool figure            fdbba2e's flow          ebb193f's flow
=====================  ======================  ======================
Setup (SS)             +60.2 ps                +49.6 ps
Hold (FF)              +10.1 ps                +10.1 ps
Power at the workload  295.9 mW                296.0 mW
IR drop                1.23% VDD, 1.01% VSS    1.23% VDD, 1.01% VSS
Synthesized cells      37,568                  37,546
Excepted endpoints     1,014                   1,022
=====================  ======================  ======================

The excepted endpoints rose by the new crossing bit's synchronizer.

Further DRC on the pool's GDS: ``signoff run signoff/emt_pool.toml --only drc
--seed 2 -j 12`` passes on another 534 windows, and the flow deck's M4.S.2
rule alone, run by KLayout over the whole GDS (2,543,283 M4 shapes), finds
no marker.

Own checks
----------

On the final layouts of both levels (``make check-*``, each PASS):

=========================  ==============================  ==============================
Check                      fdbba2e's flow                  ebb193f's flow
=========================  ==============================  ==============================
Flat timing                setup +60.6 ps, hold +2.4 ps    setup +49.6 ps (func, SS),
                           (shift, FF)                     hold +5.9 ps (shift, FF)
Clock ``clk``              500.7 ps, skew 78.5 ps          496.7 ps, skew 89.2 ps
Shift clocks               536 to 605 ps, skew 51 to 59    535 to 603 ps, skew 51 to 70
Cells as routed            201,481                         199,931
SLVT share                 2.1%, 22.4%                     2.1%, 17.1%
Hold buffers               5.92%, 2.71%                    5.92%, 3.12%
Pool IR, own solve         0.44% VDD, 0.52% VSS            0.43% VDD, 0.52% VSS
Four-state                 RTL only                        RTL and both netlists
=========================  ==============================  ==============================

The select flight (F+3.89 at SS against F+6), the scan shift of every chain,
the shift IR of both levels, and all ten bad-input cases
(``make check-cases``) pass as well.
