Tests on the final netlists of e506f88
======================================

The release's test work on the layouts of the clean ``make signoff`` at
e506f88 (``signoff_e506f88.rst``): memory BIST and every other bench run on
the final netlists, the scan shift through every chain, the four-state
reset run and static IR drop in both modes. The final netlists are those
that sign-off exports from each level's routed DEF (pool
``emt_pool.def`` sha256 ``f152f58c8ac7``, partition ``emt_part.def``
``8b32acfd2cf3``); the flow's own netlists of the same layouts are
``emt_pool.v`` ``7f8efaaa9259`` and ``emt_part.v`` ``b1f4dfedd5b8``.

Memory BIST on the final netlists
---------------------------------

The bench's ``commands`` run starts BIST twice in mid-traffic. The first
time every memory must pass, the tables must be empty afterwards and the
first and last rows zero. Then each memory is made to fail once, over two
BISTs with complementary injections (``BIST_INJECT``, ``PBIST_INJECT``), and
``BIST_FAIL``, ``PSTATUS`` and ``STATUS`` must report exactly the injected
ones.

Sign-off's gate-level check ran it in both whole runs, from three random
starts and from all ones, on the final netlist of each level: at the pool
the top is its netlist and the partitions their RTL, at the partition the
eight partitions are netlists and the top its RTL. So the BIST engine of
each of the 54 memories ran as final netlist in one of the two. All eight
runs said::

    CHECK BIST pass: in mid-traffic, 54 memories pass, tables empty afterwards, first and last rows zero
    CHECK BIST fail: each of the 54 memories failed once and passed once
    BENCH PASS

(``build/signoff/emt_pool/gatesim/final/run.test=commands.*.log`` and the
same under ``emt_part``). Every other bench run passed on both netlists of
both levels too, 96 runs a level. No run put both levels' final netlists
together in one simulation.

Scan shift, four-state, IR
--------------------------

==========================  ======================================================  ========
Check                       Result on the final layouts                             Verdict
==========================  ======================================================  ========
``check-scan-shift``        224 of 224 chains intact, 159 to 298 flops, every       pass
                            output change at its group's shift edge; ``scan_en``
                            first low at S+8n-5 and, in a second run, at S+8n+2
``check-four-state``        3 responses, 0 misses, 1,492 core and 271 ring edges    pass
                            from an unknown start (final RTL)
IR, partition, func         0.41% VDD, 0.32% VSS (limit 0.6%), sign-off             pass
IR, partition, shift        0.080% VDD, 0.079% VSS, sign-off on ``shift_power``     pass
IR, pool, func              own solve 1.19% VDD, 1.43% VSS (limit 1.8%); sign-off   own pass,
                            1.97% VDD, 1.53% VSS                                    sign-off
                                                                                    open
IR, pool, shift             1.11% VDD, 0.86% VSS, sign-off on ``shift_power``       pass
==========================  ======================================================  ========

The scan shift check was rerun on the same netlists after its testbench
learned to drop ``scan_en`` inside the last round (``CHECK_SCAN_LATE``);
one edge outside the allowed window it failed at each end, and the earlier
of those is now one of ``make check-cases``. The IR reports are in the
hand-off (``ir/`` of each level, ``doc/checks.rst``, "Hand-off").
