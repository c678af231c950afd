The partition's whole sign-off run at 92fbc61: SIGNOFF PASS
=============================================================

``signoff run signoff/emt_part.toml --record -j 6`` (signoff 1.6d) in a
clean clone of 92fbc61 beside the locked limits, on the partition's final
views (the layout of ``part_signoff_29bb38b.rst`` after its ECO round, DEF
sha256 c631c8fe...). It took 46 minutes. Verdict: **SIGNOFF PASS emt_part**,
27 checks passed; frozen, antenna, rebuilt, levels, goals, faults and record
not applicable. Its figures are in ``signoff.csv``; against the run of
29bb38b only ``bench_shift_end_ns`` moved (2,764 to 2,767), from the bench's
wait for the ring pulses in ring periods.

==========================  =====================================================
Figure                      Value
==========================  =====================================================
Setup slack (SS)            +98.6 ps, every mode
Hold slack (FF)             +6.8 ps, every mode
IR drop                     0.378% of the 0.6% share
Power                       53.47 mW on the bench's workload at TT
Clock latency, skew         203 ps, 45.8 ps
Die                         22,563 um2 (224.64 x 100.44 um)
Checks                      lock, design, bench, coverage, mutants, gatesim,
                            size, equiv, rtl, structure, crossings, placement,
                            macros, grid, routing, power, ir, drc, lvs, corners,
                            parasitics, slack, clocks, electrical, sdc,
                            constrained, exceptions: all pass
==========================  =====================================================

The pool's run reads this run from ``build/signoff/emt_part`` for its levels
check, which needs the partition's own run to say PASS on the same GDS.
