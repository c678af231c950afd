Clock gating of both levels
===========================

This record follows the clock gates of ``doc/spec.rst`` ("Clock gating")
from the first layout to the one at 547edbc, and compares both levels with
release 1.0 (``runs/signoff_c42612e.rst``, ``runs/power_c42612e.rst``). The
partition is the layout of d1e70cc's flow, whose RTL and partition scripts
have not changed since, with its ECO round and sign-off's whole run. The
pool is the layout of 547edbc's flow with its ECO round and sign-off's whole
run. Neither run was recorded with ``--record``, so their ``record`` check
fails against ``runs/signoff.csv``, which holds release 1.0's figures.

Power
-----

Both levels were read by sign-off's power check on the bench run
``workload`` in ``func`` at TT, as in release 1.0, and broken down by
``scripts/power_breakdown.py`` (commands as in ``runs/power_c42612e.rst``).
The pool counts each partition at the partition's own figure, now
``macro_mw.emt_part = 32.12`` in ``signoff/emt_pool.toml``.

emt_part by class (mW)

====================================  =====  =======  =======  ======
class                                 cells  dynamic  leakage  total 
====================================  =====  =======  =======  ======
assumed, fakeram_256x128 (4 mW each)      6   24.000           24.000
macro clock pins                          6    1.447    0.773   2.220
flops                                  5236    3.511    0.002   3.513
clock gates                              51    0.040    0.000   0.041
clock buffers                           227    1.635    0.011   1.646
other logic                           13375    0.693    0.004   0.696
physical only                         43873    0.000    0.000   0.000
total                                         31.326    0.790  32.116
====================================  =====  =======  =======  ======

emt_pool by class (mW)

========================================  ======  =======  =======  =======
class                                     cells   dynamic  leakage  total  
========================================  ======  =======  =======  =======
assumed, emt_part (32.12 mW each)              8  256.960           256.960
assumed, fakeregfile_64x64 (1.5 mW each)       6    9.000             9.000
macro clock pins                               6    7.214    0.773    7.987
flops                                       9414   12.418    0.008   12.426
clock gates                                   14    0.054    0.000    0.054
clock buffers                                355    6.944    0.000    6.945
other logic                                41031    3.373    0.139    3.511
physical only                             258998    0.000    0.000    0.000
total                                             295.963    0.921  296.884
========================================  ======  =======  =======  =======

In the partition the six SRAM clock pins fell from 17.83 to 1.45 mW, since
each SRAM is now clocked only on its accesses (``ce`` high in 13% of the
cycles at a hash SRAM and 6% at a key-store SRAM over the run). The request
queues' 3,100 flops fell from 4.06 to 0.81 mW with their gates, and the
clock buffers from 3.23 to 1.65 mW, because the tree below a closed gate
stands still too. What is left is mostly the 24 mW that the specification
assumes for the six SRAMs. At the top the register files' clock pins fell
from 35.52 to 7.99 mW. The top's flops are ungated, and its flops and
clock buffers draw about what they drew in release 1.0.

Sign-off and own checks
-----------------------

Both levels' whole runs, without ``--record``, and the own checks on the
same views (``doc/checks.rst``, "Layout of 547edbc"):

=================================  =====================  =====================
Figure                             Release 1.0            Gated, 547edbc
=================================  =====================  =====================
Partition verdict                  PASS (27 checks)       FAIL on ``record``
                                                          only (28 passed)
Partition setup, SS / hold, FF     +101.0 / +11.4 ps      +101.5 / +8.0 ps
Partition IR drop                  0.41% VDD              0.24% VDD
Partition mean register clock, SS  157.4 ps               160.5 ps
Partition skew                     17.0 ps                22.7 ps
Partition outline                  224.64 x 100.44 um     215.84 x 100.44 um
Partition cells, hold buffers      21,943, 905 (2.31%)    18,889, 2,434 (5.96%)
Partition SLVT                     1.2%                   1.8%
Pool verdict                       OPEN (``ir`` only)     FAIL: ``drc``,
                                                          ``levels``, ``record``
Pool setup, SS / hold, FF          +14.9 / +10.0 ps       +19.7 / +10.0 ps
Pool IR drop, sign-off             1.97% VDD (open)       1.23% VDD, 1.01% VSS
Pool IR drop, own solve            1.19% VDD, 1.43% VSS   0.43% VDD, 0.52% VSS
``clk`` insertion, skew (SS)       498.7 ps, 75.6 ps      502.5 ps, 88.3 ps
``clk`` insertion, skew (FF)       314.6 ps, 66.4 ps      307.0 ps, 67.1 ps
``shift_clk0`` insertion, skew     637.6 ps, 91.0 ps      608.4 ps, 69.8 ps
Other shift clocks, insertion      542 to 556 ps          538 to 563 ps
Flat timing, worst setup / hold    +18.2 / +1.3 ps        +19.7 / -13.7 ps
Pool own cells, hold buffers       53,384, 3,046 (3.31%)  50,814, 2,911 (3.34%)
Pool SLVT                          21.9%                  14.8%
Pool global route overflow         130 gcell edges        55 gcell edges
Pool ECO hold steps                219 at 54 endpoints    115 at 61 endpoints
Delay steps at the top's root      2                      4
Shift IR drop, partition           0.080% VDD             0.08% VDD
Shift IR drop, pool                1.11% VDD, 0.86% VSS   1.15% VDD, 0.95% VSS
Scan shift, four-state             pass                   pass
=================================  =====================  =====================


The partition said SIGNOFF FAIL on its ``record`` check alone, which
compares its figures with release 1.0's in ``runs/signoff.csv`` (power,
area, cells and wire length all fell); its other 28 checks passed. The
pool said SIGNOFF FAIL with 27 checks passed, ``ir`` among them. Its
``record`` fails for the same reason, and ``levels`` because the
partition's report is a FAIL (on ``record``) and older than the top's last
RTL change. Its ``drc`` failed on a real rule::

    fail rule/M4.S.2: 82 of 'Min. horizontal spacing between M4 : 40nm' at (138.09, 581.05) in emt_pool, (138.05, 581.05) in emt_pool, (138.09, 587.96) in emt_pool and 79 more; stock blocks have none
    note: the deck ran on 534 of the die's 2670 windows; --seed draws others

Every marker lies at x = 138.05 or 138.09 um, in pairs 36 nm apart, at
y from 20 to 823 um. That is 71.1 um into each partition placed there, along
the east edge of ``u_hash.g_sram[0]`` (placed flipped at 54.432 um, so that
its M4 pins face east), where the partition's router reached the SRAM's
pins. The partition's own run drew 49 of its 242 windows and found no M4.S.2
marker. The cause was not confirmed in this session, but the geometry points
to the partition's grid. Its M5 straps start 0.84 um into the die and repeat
every 2.7 um, so one VDD strap spans 71.04 to 71.16 um. That strap crosses
the flipped SRAM's east edge at 71.152 um, where its M4 pins begin. The
SRAM's M4 rails meet the straps by vias (``flow/emt_part/pdn.tcl``), so a
via on every rail would stand at the pin edge. The SRAMs are placed from
the partition's east edge (``flow/emt_part/macros.tcl``). With the narrower
outline the grid meets them at new offsets, and release 1.0's outline put
no strap on an edge.

The partition's outline follows its synthesized area at 53% (the
floorplan script), so it narrowed from 224.64 to 215.84 um with the queue
entries' load multiplexers gone; the pool's strip widened by the same amount,
and the locked outline limit of 22,600 um2 holds (21,679 um2).

Steps on the way
----------------

The partition was laid out once. Its SRAM gates take the tap buffers' place
(``flow/post_cts.tcl``) and land 7 to 27 ps ahead of their launch registers
against the aimed 21 ps. The ECO round padded 998 endpoints that met hold
too narrowly for the router's margin for coupling, with 922 buffers, which
is most of the rise in hold buffers from 905 to 2,434.

The pool took five layouts:

=========  ==================================================  ========================================
Layout     What changed                                        What it showed
=========  ==================================================  ========================================
2630a77    every gate of the plan                              setup -50.4 ps after the tree: the
                                                               retry queue's gated head launched
                                                               70 ps late (50 of 64 misses)
928b93c    retry queue ungated                                 whole run stopped: one pin at 324 ps
                                                               against a slew limit of 320 ps;
                                                               331 hold steps in the ECO round
38e5e3f    ring clock cells level with the ring node's         whole run: 288.0 mW, IR passes, every
           registers, SLEW_MARGIN, the ECO's slew edit         sign-off check but the unfinished ones
                                                               passed; ``clk`` skew 173.0 ps in the
                                                               own clock tree check, from the gated
                                                               slots
547edbc    the top's flop groups ungated again                 this record
=========  ==================================================  ========================================

The tap step needed two fixes for gated macros: its launch mean had taken
in the gate's enable registers through the clock pin, and at the pool the
register files found no tree cell within reach once the flop gates stood
where the leaf buffers had been, so gate inputs count as tap points too.
The ring clock cells had stood beside the ``ring_clk`` pin, 270 um south
of the ring node's registers, so the ring tree took 215 to 244 ps and the
ring domain was late in ``shift`` whatever the trunk's padding; level with
the registers, the tree takes 175 to 181 ps and the trunk is padded by six
steps to its aim. The pool's ECO round went from 331 hold steps (928b93c) to
115 at 61 endpoints.

Open and unchecked
------------------

* The pool's DRC fails on 82 M4.S.2 markers at the east pin edge of each
  partition's ``u_hash.g_sram[0]``, which the partition's own sampled DRC
  did not reach. Its cause is not known, so the gated layouts are not
  signed off.
* Flat timing misses hold in ``shift`` at FF by 13.7 ps at ``scan_out[31]``
  (``signoff/pending``). Sign-off passes the path, with another reference
  register, and the ECO round repairs only what sign-off reports.
* The top's flop groups are not gated, because the pool's tree builder does
  not balance gated nets against the free ones. A tap step for the flop
  gates, as for the memory gates, was not tried.
* Global route overflows 55 gcell edges (76 before its repairs), 52 of them
  on M6 in the channels beside the register-file stack at mid-height; the
  detailed router clears them.
* The top's root takes four delay steps (two in release 1.0), because the
  top's registers now lie earlier against the partitions' (324.5 ps against
  473.4 ps in the balance step's estimate).
* The hand-off views were not written for these layouts; ``make handoff``
  runs in the release run.
* The pool's shift IR run counted each partition at release 1.0's
  30.01 mW in shift (1.15% VDD); the configuration now gives the gated
  partition's 28.89 mW, which was not run.
