Runs
====

Each row is one run of the flow from a clean export of the commit named,
or for the routed runs from the working tree that became it.
Timing is at the slow corner with 5% derates and the 27 ps setup
uncertainty, from wire estimates after placement with ideal clocks, so hold
says little before the clock tree is built. The SRAM has a typical view
only, so every figure that crosses it is an estimate. Overflow is the global
placer's final density overflow for a placed level, and the global route's
overflowing gcell edges for a routed one. DRC is the router's violation
count. Area is the standard cells and macros after detailed placement, or
in the final layout without fill. Routed rows give sign-off's slack (SS for
setup, FF for hold) where sign-off timed the layout, else the flow's final
report.

=====================  ===========  ==================  =======  =======  =======  ========  =====  ==========  ========================
Run                    Level        Stage reached       WNS ps   TNS ps   Hold ps  Overflow  DRC    Area um2    Record
=====================  ===========  ==================  =======  =======  =======  ========  =====  ==========  ========================
2404c32                emt_part     detailed placement  +49.5    0        +3.8     0.099     n/a    11,620      part_2404c32.rst
85f4b24                emt_part     detailed placement  +8.2     0        +3.1     0.099     n/a    11,638      part_85f4b24.rst
a6a107f                emt_part     detailed placement  -13.4    -13.4    +2.9     0.099     n/a    12,024      part_a6a107f.rst
670bed3                emt_pool     placement repair    +17.5    0        +20.5    0.099     n/a    188,783     pool_670bed3.rst
ca0895f                emt_part     placement repair    +43.9    0        +4.0     0.099     n/a    11,881      both_ca0895f.rst
ca0895f                emt_pool     placement repair    +98.0    0        +18.3    0.100     n/a    188,776     both_ca0895f.rst
5d18b70, density 0.30  emt_pool     placement repair    +85.6    0        n/a      n/a       n/a    n/a         pool_density.rst
before 348338e         emt_part     sign-off, routed    +92.5    0        +1.8     0         0      11,924      part_signoff_first.rst
52fec18                emt_part     GDS, sign-off       +50.9    0        +3.8     0         0      11,960      part_routed_52fec18.rst
52fec18, ECO           emt_part     GDS, sign-off       +50.9    0        +11.3    0         0      11,974      part_routed_52fec18.rst
52fec18, trunks kept   emt_pool     GDS, sign-off       -63.0    -2,974   -468.8    73        0      190,420     pool_routed_52fec18.rst
83daaf7, ECO           emt_part     whole sign-off      +98.6    0        +6.8      0         0      11,964      part_signoff_29bb38b.rst
92fbc61, ECO           emt_part     whole, PASS         +98.6    0        +6.8      0         0      n/a         part_signoff_92fbc61.rst
b4dcf91, ECO           emt_part     whole sign-off      +101.0   0        +11.4     0         0      n/a         part_clock_b4dcf91.rst
a109467, ECO           emt_pool     sign-off, stopped   -10.1    -13.7    -0.1      76        0      n/a         pool_routed_a109467.rst
f13359b, 2 ECOs        emt_pool     whole, unfinished   +3.7     0        +5.0      n/a       0      n/a         pool_routed_a109467.rst
b7f9ddb, 2 ECOs        emt_pool     key checks          -54.3    -6,172   +7.3      91        0      n/a         pool_routed_a109467.rst
a630705 (b7f9ddb)      emt_pool     whole sign-off      -54.3    -6,172   +7.3      91        0      n/a         pool_signoff_a630705.rst
9291f54                emt_pool     GDS, sign-off       -25.3    -46.8    -55.4     51        0      n/a         pool_routed_9291f54.rst
9291f54, ECO 1a098e0   emt_pool     sign-off timing     -25.1    -38.2    +5.4      51        0      n/a         pool_routed_9291f54.rst
9291f54, ECO 20d06f5   emt_pool     sign-off timing     -7.9     -16.7    +5.4      51        0      n/a         pool_routed_9291f54.rst
d1e70cc, ECO, gated     emt_part     whole sign-off      +101.5   0        +8.0      0         0      n/a         gating_547edbc.rst
2630a77, gated         emt_pool     clock tree          -50.4    -1,073   +5.2      n/a       n/a    n/a         gating_547edbc.rst
928b93c, ECO           emt_pool     sign-off, stopped   n/a      n/a      n/a       99        n/a    n/a         gating_547edbc.rst
38e5e3f, ECO           emt_pool     sign-off, stopped   n/a      n/a      n/a       136       n/a    n/a         gating_547edbc.rst
547edbc, ECO           emt_pool     whole sign-off      +19.7    0        +10.0     55        0      n/a         gating_547edbc.rst
4df28be                emt_pool     GDS, sign-off       +4.5     0        -274.1    57        0      n/a         pool_clock_4df28be.rst
4df28be, ECO bf156e2   emt_pool     whole sign-off      +10.8    0        +5.1      57        0      n/a         pool_clock_4df28be.rst
73ea808                emt_pool     GDS                 n/a      n/a      n/a       99        0      n/a         pool_clock_4df28be.rst
0dd4569, clean         emt_part     whole sign-off      +101.0   0        +11.4     0         0      n/a         pool_signoff_da5fb80.rst
0dd4569, ECO           emt_pool     whole, stopped      +40.6    0        +10.0     55        0      n/a         pool_signoff_da5fb80.rst
72063f6, ECO           emt_pool     whole, not counted  +14.9    0        +10.0     130       0      n/a         pool_signoff_da5fb80.rst
e506f88, clean         emt_part     whole, PASS         +101.0   0        +11.4     0         0      n/a         signoff_e506f88.rst
e506f88, clean         emt_pool     whole, OPEN (ir)    +14.9    0        +10.0     130       0      n/a         signoff_e506f88.rst
c42612e, release 1.0   emt_part     whole, PASS         +101.0   0        +11.4     0         0      n/a         signoff_c42612e.rst
c42612e, release 1.0   emt_pool     whole, OPEN (ir)    +14.9    0        +10.0     130       0      n/a         signoff_c42612e.rst
91cedce, ECO           emt_part     whole, PASS         +101.1   0        +9.7      0         0      n/a         reset_crossing_fdbba2e.rst
fdbba2e, ECO           emt_pool     whole, FAIL (row)   +60.2    0        +10.1     91        0      n/a         reset_crossing_fdbba2e.rst
fdbba2e, ECO, dfc1cca  emt_pool     whole, PASS         +60.2    0        +10.1     91        0      n/a         reset_crossing_fdbba2e.rst
91cedce, ECO, d4e9396  emt_part     whole, PASS         +101.1   0        +9.7      0         0      n/a         reset_crossing_ebb193f.rst
ebb193f, ECO           emt_pool     whole, FAIL (rows)  +49.6    0        +10.1     89        0      n/a         reset_crossing_ebb193f.rst
ebb193f, ECO, 26d7b56  emt_pool     whole, PASS         +49.6    0        +10.1     89        0      n/a         reset_crossing_ebb193f.rst
=====================  ===========  ==================  =======  =======  =======  ========  =====  ==========  ========================

The pool's rows give sign-off's functional setup at SS and its worst hold
over all modes. ``signoff.csv`` holds the figures of each recorded whole
run, written by ``signoff run --record`` from ``make signoff-part`` and
``make signoff-pool``.

The pool's RTL changes after the freeze (9d849f0, 6c6d82c and fec4d25) were
first checked by sign-off's function checks and a synthesis
(``pool_rtl_fec4d25.rst``), and are in every layout from 4df28be on.

Gate-level simulation of both levels at 6897a8b, 96 runs per level on the
synthesized and final netlists and again after each level's ECO round, all
pass (``gatesim.rst``).

