The partition's clock tree at b4dcf91: SRAM taps fed from the tree
==================================================================

At 92fbc61 the SRAM clock pins landed 29 to 75 ps ahead of the registers
that launch into them, against a lead of 40 ps, and the partition's sinks
spread over 109 ps after the tree step. Each tap buffer stood beside its SRAM
and joined the tree through a long wire on an upper net, four of six on
``clknet_2_2_0_clk``. That wire slowed every register behind the net by about
50 ps (those registers reached 283 ps), and each later tap moved the ones
placed before it, so the last round's picks no longer held::

    clock taps: round 1, u_hash.g_sram\[0\].u_sram.u_macro/clk from clknet_2_1_0_clk, 184.7 ps against launch mean 234.6 ps over 150 registers
    clock taps: u_hash.g_sram\[0\].u_sram.u_macro/clk arrives at 162.5 ps

The fix has four parts, all set in ``flow/emt_part/route.mk``. The pool sets
none of the new variables, so its taps are placed and picked as before.

* The tree is built of SLVT buffers, which take the registers' mean arrival
  after the tree step from 231 to 181 ps.
* Each tap buffer stays beside its SRAM's clock pin (25 fF), and a
  ``BUFx4f`` feed buffer beside the tapped tree cell drives the wire to it
  (``TAP_PLACE = tree``). The tree then carries one 1 fF input per SRAM.
* The rounds after the first keep every tap that lands within 3 ps of its
  target with all others connected, and move the rest only to a point that
  lands closer (``TAP_ROUNDS``, ``TAP_TOLERANCE``, ``TAP_TRIES``). Of the
  points within the tolerance, the one with the shortest feed wire is taken,
  because the router puts long clock wires partly on M6 and they come out up
  to 10 ps faster than estimated.
* The partition's ECO round repairs setup to 100 ps. The new tree leaves
  about 30 ps of skew against the key compare paths, and the first whole run
  (below) read setup at +66.5 ps.

The lead (``TAP_LEAD = 21``) is taken midway between early and late arrival,
as the taps are timed. It was lowered from 26 because the routed layout
puts the SRAMs 1 to 10 ps further ahead than the tree step does.

How it was run
--------------

The cache's ``3_place.odb`` was empty. The flow's last placement steps
(``do-3_4_place_resized`` to ``do-3_6_place_repair_timing``) were run again
from ``3_3_place_gp.odb``, and all three databases came out bit for bit as in
the cached logs (sha1 2ad21c6d, a446c8cc and 58bfb7e5). The tree step with
92fbc61's settings then gave the cached ``4_1_cts.odb`` again (c2e7cc74),
which is the baseline of the tree-step figures below. The stamps rebuild
placement when ``NUM_CORES`` differs from their 8, so each step was run with
``-o`` on ``3_place.odb``::

    make gds-part NUM_CORES=4 -o build/flow/emt_part/results/asap7/emt_part/base/3_place.odb
    signoff run signoff/emt_part.toml --only parasitics -j 4 --out build/flow/emt_part/eco-parasitics
    make eco-part NUM_CORES=4 ECO_SIGNOFF=build/flow/emt_part/eco-parasitics -o (as above)
    signoff run signoff/emt_part.toml -j 4 --out build/signoff/emt_part

These are the steps of ``make signoff-part`` without ``--record``, so
``signoff.csv`` still holds 92fbc61's figures. The ECO round found no miss,
resized 80 cells for the setup margin and padded 138 ends for hold::

    0 |  0 |  0 | 0 | 0 | 0 | +0.0% |  65.064 | -782.4 | 83 | u_key.d_differs_q\[4\]$_DFFE_PP_/D
    final |  0 | 80 | 0 | 0 | 0 | +0.0% | 100.453 | 0.0 | 0 | u_key.rb_action\[15\]$_SDFFE_PP0P_/D
    [INFO RSZ-0032] Inserted 102 hold buffers.

Clock arrivals were read with a session of our own, not kept in the
repository, which loads the SS Liberty, ``constraints/emt_part/func.sdc``
with its derates and either the tree step's placement estimates or
sign-off's SS extraction, and lists the late arrival of every register clock
pin and SRAM ``clk`` pin after the ``clk`` pin. The lead is the mean of the
150 launching registers less the SRAM pin.

Results
-------

=================================  =================  ==================
Figure (SS, ps after ``clk``)      92fbc61            b4dcf91
=================================  =================  ==================
Registers after the tree step      228 to 283 (238)   178 to 193 (183)
SRAM pins after the tree step      174 to 251         156 to 165
SRAM lead after the tree step      29 to 75           22 to 31
All sinks after the tree step      109                37
Registers, final layout            up to about 230    161 to 181 (170)
SRAM pins, final layout            from 116           138 to 153
SRAM lead, final layout            n/a                20 to 36
All sinks, final layout, late      about 115          43
Earliest early to latest late      n/a                61
Hold buffers (final)               1,006              905 (2.3% of area)
=================================  =================  ==================

Figures in parentheses are means. The final figures of 92fbc61 are those of
the pool's flat check; its final layout was not at hand for our own session.
The four SRAMs beside the tree land within 1 ps of their lead at the tree
step. The two at the east end (``u_key.g_sram[2]`` and ``[3]``) lie 40 um
beyond the last tree cell, need feed wires of 94 and 106 um, and lead by 36
and 33 ps on the final layout.

No hold buffer stands at an SRAM input. At FF on sign-off's extraction the
worst SRAM input meets hold by 18.0 ps (``u_key.g_sram[1]``, ``addr_in[4]``),
the write and address logic in front of the pins covering what the lead
leaves.

The whole run said **SIGNOFF PASS**:

``signoff run signoff/emt_part.toml -j 4 --out build/signoff/emt_part``
(signoff 1.6d, 49 minutes) ended in ``SIGNOFF PASS emt_part: 29 passed``,
with frozen, antenna, rebuilt, levels and faults not applicable, and the
record check passed against 92fbc61's row.

==========================  ==================  ==================
Figure                      92fbc61             b4dcf91
==========================  ==================  ==================
Setup slack (SS)            +98.6 ps            +101.0 ps
Hold slack (FF)             +6.8 ps             +11.4 ps
IR drop (share 0.6%)        0.25% VDD, 0.38%    0.41% VDD, 0.32%
                            VSS                 VSS
Power (TT, workload)        53.47 mW            53.59 mW
Die                         22,563 um2          22,563 um2
Cell area                   3,537 um2           3,509 um2
==========================  ==================  ==================

The outline, pins and floorplan are those of the cached placement, which
both runs share.

Failed and open
---------------

* The first whole run, at 627492d with the ECO round's setup margin of 10
  ps, ended in SIGNOFF FAIL on the record check alone (``fail
  setup_slack_ns: 0.066485, recorded as 0.098638 (within 0.0182)``). All 28
  other checks passed there. b4dcf91 raises the margin.
* The two east SRAMs lead by more than the 25 to 30 ps aimed at. Tapping
  them closer would need a tree cell near them, or a feed timed on
  global-route parasitics.
* The run above was not recorded. A second whole run of the same layout at
  26af83a, with ``--record`` and ``-j 4`` (``make signoff-part``'s command),
  said ``SIGNOFF PASS emt_part: 28 passed`` with the same figures (setup
  +101.0 ps, hold +11.4 ps, 53.59 mW), and ``signoff.csv`` now holds them.
* The pool was built on this partition only from the placement of 4df28be
  (``runs/pool_clock_4df28be.rst``). The pool's use of
  ``flow/post_cts.tcl`` was checked by reading, and by that pool build,
  whose clock taps of the register files came out as before.
