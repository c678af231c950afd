Release 1.0: clean ``make signoff`` at c42612e
==============================================

The release run. One call of ``make signoff SIGNOFF_POOL_JOBS=14`` at
c42612e, in a fresh clone of the repository with an empty build folder:
both levels synthesized, laid out to GDS with their ECO rounds, sign-off's
whole run on each with ``--record``, every own check with its bad-input
cases, the hand-off views with the integration notes, and the pictures.
Every step passed (``signoff: PASS``), in 3 hours 5 minutes (15:48 to
18:53 on 2026-12-21). The flow ran at 8 threads
(``NUM_CORES``), the partition's sign-off at 8 jobs and the pool's at 14.

What it ran
-----------

=======================================================  ========  =================================
Step                                                     Finished  Result
=======================================================  ========  =================================
start (15:48)                                            0:00
partition: synthesis, layout, ECO round                  0:10
partition: whole run                                     0:34      SIGNOFF PASS
pool: synthesis, layout, ECO round                       0:50
pool: whole run, 87 minutes (DRC done 87 minutes in)     2:17      SIGNOFF OPEN; open: ir
own checks (``ci-place`` to ``check-pool-ir``)           2:56      every one passes
bad-input cases (``check-cases``)                        3:03      every case caught
hand-off views and notes, pictures                       3:05      pass
=======================================================  ========  =================================

Verdicts
--------

* ``emt_part``: SIGNOFF PASS, 27 checks passed.
* ``emt_pool``: SIGNOFF OPEN, 27 checks passed, ``ir`` open on its
  ``tool:`` row of ``signoff/pending``: the check still gives each partition
  one node of its voltage file and reads 1.97% on VDD (13.8 mV) at
  ``u_part3`` (170.208, 389.445) against 1.8%; VSS passes at 1.53%.
  ``make check-pool-ir`` stands in (below). The pool is not signed off.

Sign-off's summary lines, as printed (``build/signoff/signoff-part.log`` and
``signoff-pool.log``), and the pool's check lines::

    SIGNOFF PASS emt_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN emt_pool (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no lock beside the clone, so nothing was compared)
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  structure    6 of 6 items passed, 94 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  bench        16 of 16 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 487 s
    PASS  crossings    13 of 13 items passed, 595 s
    PASS  parasitics   3 of 3 items passed, 887 s
    PASS  electrical   19 of 19 items passed, 919 s
    PASS  slack        54 of 54 items passed, 938 s
    PASS  corners      14 of 14 items passed, 945 s
    PASS  macros       11 of 11 items passed, 966 s
    PASS  gatesim      24 of 24 items passed, 1023 s
    PASS  power        4 of 4 items passed, 1283 s
    PASS  mutants      2 of 2 items passed, 1399 s
    PASS  rtl          7 of 7 items passed, 1468 s
    OPEN  ir           1 of 2 items passed, 1895 s
    PASS  lvs          7 of 7 items passed, 1981 s
    PASS  routing      6 of 6 items passed, 3262 s
    PASS  exceptions   3 of 3 items passed, 3460 s
    PASS  clocks       21 of 21 items passed, 3461 s
    PASS  constrained  26 of 26 items passed, 3462 s
    PASS  sdc          30 of 30 items passed, 3464 s
    PASS  drc          3 of 3 items passed, 5198 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

In both runs the ``lock`` check was not applicable, because the clone
stood in a folder with no lock beside it, so it compared nothing. Its line
above gives that reason in place of the check's own words, which name the
lock's folder outside the repository. The run of e506f88 had the lock
beside it and passed the check. ``signoff lock`` in a clone of c42612e that has the lock beside it said ``LOCK PASS``
("0 of 2 locked files are missing or changed"). That is the comparison of
the check's ``files`` item; its ``limits`` item was not run at c42612e.
The other checks that were not applicable (``rebuilt``, ``frozen``,
``antenna``, ``faults``, ``record``, and ``levels`` at the partition) are so
by the configuration or the kit, as in the run of e506f88.

The layouts repeat
------------------

Both layouts came out byte for byte those of e506f88 (and so of 72063f6's
flow): the final DEFs have SHA-256 sums that begin ``8b32acfd2cf3``
(``emt_part.def``) and ``f152f58c8ac7`` (``emt_pool.def``), and the final
netlists ``b1f4dfedd5b8`` (``emt_part.v``) and ``7f8efaaa9259``
(``emt_pool.v``). Of the 104 figures of the partition's report and the 115
of the pool's, only the RTL simulation's run time differs from e506f88, and
``runs/signoff.csv``, which ``--record`` rewrote, is unchanged. The commits
between e506f88 and c42612e changed the pool grid script's comment only
among the layout's inputs.

Sign-off's figures
------------------

==========================================  =====================  =====================
Figure                                      emt_part               emt_pool
==========================================  =====================  =====================
Setup, func at SS (estimate)                +101.0 ps              +14.9 ps
Setup, func at TT and FF (estimate)         n/a                    +187.7, +246.3 ps
Hold, worst over modes at FF (estimate)     +11.35 ps              +10.0 ps
Power at the workload (estimate)            53.59 mW               496.1 mW
IR drop VDD / VSS (estimate)                0.41% / 0.32%          1.97% / 1.53% (open)
Timed endpoints, exceptions                 34,431, 3              87,115, 26
Router violations, DRC, LVS                 0, pass, pass          0, pass, pass (7/7)
Gate-level simulation                       24 of 24               24 of 24
``clock_skew_ns`` (no locked limit)         17.0 ps                395.3 ps
==========================================  =====================  =====================

Timing and IR rest on the SRAMs' and register files' typical views, so they
are estimates. Sign-off's ``clock_skew_ns`` for the pool spans the top's
registers with the clock controller's, which sit on the unpadded roots at
the pins (``signoff/pending``, row ``clock-controller-skew``).

Memory BIST on the final netlists
---------------------------------

Sign-off's gate-level check ran the bench's ``commands`` run on the final
netlist of each level, from three random starts and from all ones (at the
pool the top is its netlist and the partitions their RTL, at the partition
the eight partitions are netlists and the top its RTL), so every one of the
54 memories' BIST engines ran as final netlist. All eight runs said::

    CHECK BIST pass: in mid-traffic, 54 memories pass, tables empty afterwards, first and last rows zero
    CHECK BIST fail: each of the 54 memories failed once and passed once
    BENCH PASS

(``build/signoff/emt_pool/gatesim/final/run.test=commands.*.log`` and the
same under ``emt_part``). ``netlist_tests_e506f88.rst`` holds the same tests
on the same netlists, with the other bench runs.

Own checks
----------

Every own check passed with the figures of e506f88, on the same layouts.
Flat timing: least setup +18.2 ps (func and capture, SS), least hold
+1.3 ps (shift, FF, ``ring_in_data[20]``). Clock tree at SS: ``clk``
498.7 ps with 75.6 ps of skew over 51,181 sinks; ``shift_clk0`` 637.6 and
91.0 ps, ``shift_clk1`` to 3 542.1 to 556.1 ps with 56.9 to 57.8 ps (the
estimate of the README's table). Select flight: the ring side settles
within the F+6 rule. Scan shift: 224 of 224 chains intact, 159 to 298 flops
long, 736 output changes all at their group's shift edges, with
``scan_en`` dropped at S+8n-5. The four-state run passes. Pool IR by the
own solve: 1.19% VDD, 1.43% VSS (limit 1.8%). Shift IR by sign-off's power
and ir checks on the shift workload: partition 0.080% VDD and 0.079% VSS,
pool 1.11% VDD and 0.86% VSS. Cells: 228,928 as routed, 54 macros.

Every one of the nine bad-input cases of ``check-cases`` was caught: the
pool IR cases at 2.72% and 2.62% and with no result, flat timing, the clock
tree, the select rule at F+5, the lost macro, the broken chain, ``scan_en``
one edge early (S+8n-6) and the four-state case.

Hand-off
--------

``make handoff`` checked and listed 44 files in ``MANIFEST.tsv``, which
names c42612e: for each level the GDS (the pool's with the partition's
merged in), LEF, Liberty at SS, TT and FF, netlist, three SPEF files, an
SDC for each of ``func``, ``shift`` and ``capture``, and the IR logs and
voltage maps in func and shift with a summary; the pool's pin order; and
``INTEGRATION.rst``. The folder holds 836 MB. The pictures in ``runs/``
that the run drew are the committed ones, byte for byte.

Not done
--------

* The pool's ``ir`` check stays open on its ``tool:`` row; the pool is not
  signed off.
* The clock controller's 18 registers count against the insertion limit
  but not the skew limit of requirement 5 (``signoff/pending``).
* The ``lock`` check was not applicable in this run (above).
* The other weaknesses that the README lists stand as at e506f88, since the
  layouts are the same.
