Partition from clock tree to GDS, and one ECO round (52fec18)
===============================================================

This run takes the placed partition through the clock tree, routing, fill,
the final report and the GDS, and then through one ECO round on sign-off's
parasitics. It was made from the working tree that became commit 52fec18,
with the RTL at 348338e::

    make gds-part abstract-part
    signoff run signoff/emt_part.toml --only slack,electrical -j 4 --out build/signoff-part-slack
    make eco-part ECO_SIGNOFF=build/signoff-part-slack ECO_HOLD_MARGIN=6

Clock tree
----------

The tree builder gives the 5,190 registers a tree of 234 to 241 ps with
7 ps of skew at the slow corner. The SRAM clock pins are held off the net
while it is built and then get a BUFx12f of their own, whose input goes on
the tree net that brings the pin nearest to 40 ps ahead of the registers
that launch into that SRAM. Our first tries hung the pins straight on tree
nets: the 25 fF pin and its wire then slowed the whole branch, and one SRAM
ended 140 ps late. The buffer keeps that load off the tree.

The taps come out uneven. Four SRAMs are 57 to 66 ps ahead of their launch
registers, memory 2 is 26 ps ahead and memory 5, at the far east end where
the tree has no early net within reach, only 2 ps::

    clock taps: round 1, u_key.g_sram\[0\].u_sram.u_macro/clk from clknet_4_8__f_clk, 243.4 ps against launch mean 269.0 ps over 150 registers
    clock taps: round 1, u_key.g_sram\[3\].u_sram.u_macro/clk from clknet_4_11__f_clk, 263.1 ps against launch mean 265.0 ps over 150 registers

The taps on the upper tree nets also load them, and the launch means rose
from 232 to up to 269 ps. Hold into the SRAMs is met at both corners all
the same, but the 40 ps scheme is not held for every SRAM. A better tap
would be a short chain from the root of its own, timed against the tree.

Routing
-------

The global route has no overflow on M2 to M6 (18.3% of the tracks), and the
detailed route ends with no violation. The flow's timing after the tree was
+38.8 ps setup and +6.7 ps hold on placement estimates.

Sign-off timing and the ECO
---------------------------

The sign-off timing of this layout (``--only slack,electrical``) met setup
by 50.9 ps and hold by 3.8 ps, under the 4 to 6 ps that the partition keeps
for the pool's flat timing::

    figures: period_ns=0.909 setup_slack_ns=0.050946 hold_slack_ns=0.003794

The ECO round read sign-off's SS and FF parasitics, saw the same figures
(+50.3 and +4.1 ps), repaired hold to a 6 ps margin with 160 hold buffers,
and rerouted 439 nets with no violation left. A first try of the round read
the parasitics of an earlier layout of the partition, because the partition
had been rebuilt for new RTL during that sign-off run. It saw -660 ps and
buffered 352 nets that met. The round now refuses parasitics that leave over
100 drivers partly annotated (20,443 there), and that try was undone.

==========================  ================  ================
Figure                      Routed            After the ECO
==========================  ================  ================
Setup, sign-off SS          +50.9 ps          +50.9 ps
Hold, sign-off FF           +3.8 ps           +11.3 ps
Static IR drop, VDD / VSS   not run           0.78% / 1.09%
Hold buffers                962 (2.4% area)   1,122 (2.7%)
Cells, without fill         22,270            22,430
SLVT share                  0.5%              0.5%
Overflow, global route      0                 0
Router violations           0                 0
==========================  ================  ================

Sign-off of the ECO layout
--------------------------

The ECO layout was run through sign-off's layout and timing checks::

    signoff run signoff/emt_part.toml --only placement,grid,routing,parasitics,electrical,slack,clocks,ir,drc,lvs,macros,rtl,structure,equiv -j 4 --out build/signoff-part-eco

All of them pass but the static IR drop, which is over the partition's
0.6% share at two clock buffers of the upper tree::

    FAIL  ir           0 of 2 items passed, 1363 s
            fail drop/VDD: 0.78129 % (at most 0.6), 5.47 mV at clkbuf_4_8__f_clk (83.16, 59.13)
            fail drop/VSS: 1.0916 % (at most 0.6), 7.64 mV at clkbuf_4_11__f_clk (136.512, 52.92)
    figures: ... setup_slack_ns=0.050946 hold_slack_ns=0.011303

Those two nets are the ones that the SRAM taps of memories 2 and 5 load
(see above), and the first whole run, whose taps were elsewhere, read 0.37%
and 0.47%. The drop was not read on the routed layout before the ECO, so we
cannot say which of the taps and the ECO's hold buffers caused it. Not run
on this layout: the function checks (bench, coverage, mutants, gate-level
simulation), crossings, power, corners and the constraint checks, which the
first whole run covered on the earlier layout. The hold figure is now above
the 4 to 6 ps that the partition keeps, because the round repaired to 6 ps
on estimates for the new wires.
