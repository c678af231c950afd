Pool RTL after the freeze: configuration stage, key writes, scan enable (fec4d25)
================================================================================

Three RTL changes at the pool level answer the setup misses of
``runs/pool_routed_9291f54.rst`` and the padded controller root of
``runs/pool_routed_a109467.rst``. The partition is unchanged.

* 9d849f0: the configuration bus passes one register set in the strip
  (``cfg_stage_*_q``, 50 flops) between the master and all eight partitions,
  for the miss of -7.9 ps from ``u_cfg_master.cfg_wdata_q[22]`` to
  ``u_part7/cfg_wdata[22]``. A set for each partition would add 400 flops,
  and the core's 31 chains of 300 held 9,178 on the layout of 9291f54.
* 6c6d82c: the key low file is written from the port's input register a
  cycle after accept, like the key high file, for the misses of up to
  -2.6 ps on ``lkp0_key`` into ``u_port0.u_key_low``.
* fec4d25: ``scan_enable_out_q`` alone drives ``scan_enable_int``, so that
  the controller's own registers can move to an early root.

Sign-off's function checks
--------------------------

``signoff run signoff/emt_pool.toml --only lock,design,bench,coverage,mutants
-j 6``, at 5587931 into ``build/signoff/rtl-pool-before`` and at 2359b00
(fec4d25 with the assertions below) into ``build/signoff/rtl-pool``. Both
end in SIGNOFF PARTIAL with all five checks passing. Runs at fec4d25 and
at e033219, which changes only comments, gave the same figures, the last of
them into ``build/signoff/rtl-pool``.

=============================  ===========================  ===========================
Figure                         5587931                      2359b00
=============================  ===========================  ===========================
bench_latency_cycles           24                           24
bench_lookups_per_kcycle       2000                         2000
bench_cycles (``workload``)    8,151                        8,376
Longest run (``ecc``)          23,988 cycles                24,805 cycles
Lines                          99.22% (1,013 of 1,021)      99.03% (1,023 of 1,033)
Branches                       98.97% (482 of 487)          98.78% (485 of 491)
Mutants, all                   28 of 30                     28 of 30
Mutants, control               17 of 20                     17 of 20
=============================  ===========================  ===========================

Latency and throughput do not move. The runs take more cycles, since every
ring access to a partition takes one more core cycle and the bench waits
for each. The same five mutants
survive in both runs, none of them in the changed logic, and the draw took
one mutant from the new stage (the reset of ``cfg_stage_valid_q``
inverted), which ``ring_reset`` caught.

One branch that the bench reached before is no longer reached:
``rtl/emt_ring_node.sv:138``, a core reset that arrives while the ring node
waits in ``WAIT_ACK_LOW``. The bench's core resets fall at fixed times, and
with the longer partition accesses none falls in that window any more. The
branch is unchanged, and a test that times a core reset against that state
would reach it again.

``scan_enable_int`` has no load in the RTL that any output shows, because
the partitions' RTL ties its scan outputs low and the chains are stitched
only in the layout. The bench therefore cannot tell ``scan_enable_out_q``
from ``scan_enable_q``. The scan shift simulation of the layout netlist is
the check for it, and it was not run.

Assertions
----------

Two assertions in ``emt_lookup_port`` (2359b00) check the delayed key write:
no key read addresses the entry being accepted or the entry whose write
waits in the input register, and the BIST is not active while a write
waits. Every bench run passes with them (``tb/run_bench.sh`` into
``build/tb-assert``). Each was seen to fail on a design changed to break it,
and the changes were then taken out:

* Reads of the entry in its write cycle, added to the key high file's read
  port: ``key_written_before_read`` failed in ``latency`` and ``workload``
  (``build/tb-fault-read``).
* Port 0's BIST select raised with ``lkp0_valid``:
  ``key_write_before_bist`` failed in ``workload``
  (``build/tb-fault-bist``).

Letting the command sequencer skip the drain, with the ports still blocked,
made ``commands`` fail on a wrong result before the assertion fired, and
leaving the ports open made it fail on its status check.

Synthesis
---------

``make synth-pool NUM_CORES=4`` at fec4d25, and again at 2359b00, which
wrote the same netlist. The partition's views of its signed-off layout were
copied to ``build/flow/emt_part/abstract`` and given to make as old
(``-o``), so that no layout step ran:

=============================  ===========  ===========
Figure                         5587931      2359b00
=============================  ===========  ===========
Cells                          37,456       37,270
Registers                      9,363        9,414
Estimated spare at 909 ps      3 ps         1 ps
=============================  ===========  ===========

The 51 new registers are the stage and ``scan_enable_out_q``. The netlist
holds ``u_clock_ctrl.scan_enable_q`` and ``u_clock_ctrl.scan_enable_out_q``
as two flops on ``clk`` with one D net. The first drives only the
controller's two loads, and the second, through one inverter, the
``scan_en`` pins of all eight partitions. The pins and cells that
``flow/emt_pool/config.mk`` names for scan (``u_part0/scan_en``, the muxes
of ``u_shift_mux0`` and ``u_ring_mux``, the ``*meta_q*`` and ``*sync_q*``
stages) are all in the netlist. The 5587931 column is the same target run
on that commit with the same views. The latest estimated path is now
from the input register ``u_port1.in_key[86]`` into the write data of
``u_port1.u_key_high``.

Not run
-------

No layout, so no timing of the changes. The stage's position is left to the
placer, and it helps only if it lands near mid-height. The layout's
``clock_roots.tcl`` moves every register on the ``clk`` port net to the
controller's root, ``scan_enable_out_q`` included, so the layout must take
that register to the top's root before the controller's root loses its
padding. Gate-level simulation, equivalence and the crossing check were not
run.
