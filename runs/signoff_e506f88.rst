Clean ``make signoff`` at e506f88
=================================

One call of ``make signoff SIGNOFF_POOL_JOBS=14`` at e506f88, from an empty
build folder on a freshly installed machine: both levels synthesized, laid
out to GDS with their ECO rounds, sign-off's whole run on each with
``--record``, every own check with its bad-input cases, the hand-off views
and the pictures. Every step passed (``signoff: PASS``). The flow ran at 8
threads (``NUM_CORES``), the partition's sign-off at 8 jobs and the pool's
at 14.

What it ran
-----------

=======================================================  ========  =================================
Step                                                     Finished  Result
=======================================================  ========  =================================
start (10:25)                                            0:00
partition: synthesis, layout, ECO round, whole run       0:34      SIGNOFF PASS, 28 checks
pool: synthesis, layout, ECO round                       0:48
pool: whole run, 90 minutes (DRC done 85 minutes in)     2:18      SIGNOFF OPEN, 28 checks; open: ir
own checks (``ci-place`` to ``check-pool-ir``)           3:06      every one passes
bad-input cases (``check-cases``)                        3:13      every case caught
hand-off views, pictures                                 3:15      pass
=======================================================  ========  =================================

The pool's only open check is ``ir``, on its ``tool:`` row of
``signoff/pending``: the check still gives each partition one node of its
voltage file (``u_part0`` to ``u_part7`` at x = 170.208 um) and reads
1.97% on VDD at ``u_part3`` (170.208, 389.445). ``make check-pool-ir``
stands in (below).

The layout is that of 72063f6's flow: the pool's final netlist
(``build/flow/emt_pool/final/emt_pool.v``, sha256 ``7f8efaaa9259``) is the
same file, byte for byte, as the one that the runs of
``pool_signoff_da5fb80.rst`` read, and every figure below is the same as
there. Only the bench changed (e506f88: the shift run releases its
``ring_clk`` pulses at F+6), which moves the bench's shift figures by 4 ns.

Results by class
----------------

Before is the layout of 9291f54, where the pool's closure began
(``pool_routed_9291f54.rst``, ``pool_clock_4df28be.rst``); after is this
run. Times in ps at SS on sign-off's extraction unless named.

==========================================  =====================  =====================
Class                                       Before (9291f54)       After (e506f88)
==========================================  =====================  =====================
``clk`` insertion, latest sink              813.9                  498.7
  pin, shift mux, gate and group mux        n/a                    106
  trunk to the far partition's pin          about 0.65 ps/um       183 (440 um)
  partition's own tree                      203 to 230             174
  top's latest register                     n/a                    459
``clk`` skew over its sinks                 257.0                  75.6 (FF 66.4)
Shift clocks, latest sink                   1,445 to 1,655         542.1 to 637.6
Shift clocks, skew                          n/a                    56.9 to 91.0
Setup WNS / TNS, func                       -7.9 / -16.7           +14.9 / 0
Hold, worst over modes (FF)                 +5.4                   +10.0
Flat timing, hold                           -30.9 func,            +10.0 func,
                                            -118.5 shift           +1.3 shift
Flat timing, setup                          n/a                    +18.2
Hold buffers, top (area share)              1,544                  3,046 (3.31%)
Global route overflow (edges)               51                     130
DRC, LVS (whole run)                        not run to the end     pass, pass
==========================================  =====================  =====================

Before, the divider sat on the controller's root padded to the partitions'
registers, and the trunks were buffers on whatever layers the router chose;
the figures that the table gives as n/a were not measured on that layout.

Cells of the pool, as routed (``make check-cells``)
---------------------------------------------------

=========  =======  ======  =========  ======  =====  =======
Level      Logic    Flops   Repeaters  Hold    Clock  Total
=========  =======  ======  =========  ======  =====  =======
top        28,243   9,414   12,156     3,046   525    53,384
partition  13,410   5,236   2,217      905     175    21,943
pool       135,523  51,302  29,892     10,286  1,925  228,928
=========  =======  ======  =========  ======  =====  =======

The pool row is the top plus eight partitions. SLVT is 21.9% of the top's
cells and 1.2% of the partition's.

Sign-off's figures
------------------

``runs/signoff.csv`` holds both runs' figures. The partition: setup
+101.0 ps (SS), hold +11.35 ps (FF), 53.59 mW, IR 0.41%, DRC 0, the same as
its run at 0dd4569. The pool: setup +14.9 ps in func and capture and
+100.0 ps in shift (SS), hold +10.0 ps (FF, every mode), 496.1 mW with the
partitions and the macros, 87,115 timed endpoints, 26 exceptions, DRC 0 of
the router and of the deck, LVS 7 of 7 items, gate-level simulation 24 of
24 runs, equivalence 6 of 6, mutants 2 of 2. Sign-off's own
``clock_skew_ns`` for the pool is 395.3 ps: it spans the top's registers
with the clock controller's, which sit on the unpadded roots at the pins
(``signoff/pending``, row ``clock-controller-skew``); no locked limit
applies to it, and the ``clocks`` check passes.

Own checks
----------

Flat timing: least setup +18.2 ps (func and capture, SS), least hold
+1.3 ps (shift, FF, ``ring_in_data[20]``). Clock tree: ``clk`` 498.7 ps
with 75.6 ps of skew at SS, 314.6 and 66.4 ps at FF; ``shift_clk0`` 637.6
and 91.0 ps, ``shift_clk1`` to 3 542.1 to 556.1 ps with 56.9 to 57.8 ps.
Select flight: the ring side settles at F+4.03 (SS) and F+3.81 (FF), within
the F+6 rule. Scan shift through all 224 chains and the four-state run
pass. Pool IR by the own solve: 1.19% VDD, 1.43% VSS (limit 1.8%). Shift IR
by sign-off's power and ir checks on the shift workload: partition 0.080%,
pool 1.11%. Every bad-input case was caught: the pool IR cases at 2.72% and
2.62% and with no result, flat timing at -181.8 ps, the clock tree at
1,198.7 ps, the select rule at F+5 (454.5 ps left), the lost macros at 46
of 54, the broken chain with 8 misses, and the four-state case.

Not done
--------

* The pool's ``ir`` check stays open on its ``tool:`` row.
* The clock controller's 18 registers (divider, selects, ``scan_request_q``
  and the ring sequencer) count against the insertion limit but not the
  skew limit of requirement 5 (``doc/design_review.rst``, row 19;
  ``signoff/pending``).
* The partition's PASS run was made beside the pool's in the same build, as
  the ``levels`` check needs, and passed; no other level or corner was left
  out.
