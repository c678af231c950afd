Pool clock distribution rebuilt (39ade67 to 73ea808)
=====================================================

The pool's clock missed every limit of requirement 5 on the layout of
9291f54: ``clk`` reached its latest sink at 813.9 ps with 257 ps of skew, and
the shift clocks at 1,445 to 1,655 ps. The divider sat on the controller's
root, which was padded to the partitions' registers (673 ps), so every shift
clock started that late and crossed the trunks and the partition's tree a
second time. The trunks (BUFx16f every 100 um on whatever layers the router
picked) ran at about 0.65 ps/um.

What changed
------------

* The controller's clock cells, the divider and its root stand beside the
  ``clk`` pin. The divider's phase flops take DFFHQNx3 in SLVT and their
  inverters INVx8, kept from repair, and the controller's root drives the
  divider without a tree.
* Trunks: BUFx16f every 100 um (derived in the specification), a rule of
  double spacing, clock nets above the leaves on M6 and M7 at the pool. Each
  trunk runs along the strip to its partition's level and then east, and is
  balanced on the extracted M7 figures, since the placement estimate takes
  buffered clock nets as signal wires at 32 ohm/um.
* Neither the divider nor the capture sequencers are padded. The sequencers
  end their scan chains. The scan enable has a register of its own
  (``scan_enable_out_q``, RTL fec4d25) on a branch delayed to the registers.
* The top's root is still padded, by 6 to 8 delay steps. The partitions'
  registers come after the trunk and the partition's own tree (about
  560 ps), while the top's tree from the gate takes about 300 ps. The root is
  aimed 65 ps under its placement estimate, which came out late against the
  partitions after routing.

Runs
----

Each was judged on the router's extraction with the flat clock-tree session
of ``make check-clock-tree`` at the slow corner, derated, in ps. Runs A to C
reuse the placement of 9291f54 with the RTL of that time.

=============================================  ==========  =====  ==========  ======  =========
Layout                                         clk latest  Skew   Skew, no    Shift   Overflow
                                                                  SRAM pins   latest  (edges)
=============================================  ==========  =====  ==========  ======  =========
9291f54 (before)                               813.9       257.0              1,655   51
A: cells at the pin, trunks every 150 um       617.9       157.1              918     78
B: trunks every 100 um on the M7 figures,      582.4       114.4              877     293
divider at the pin, one spine
C: divider flops sized, trunks along the       578.3       143.0  90.7        760     90
strip to each partition's level
4df28be: new RTL, full build                   570.7       139.6  102.8       713.7   57
73ea808: controller root without a tree,       577.5       145.5  93.2        659.4   99
register files tapped 10 ps ahead
=============================================  ==========  =====  ==========  ======  =========

Run B ran every trunk up one spine beside the column, which crowded M6 at
mid-height (133 of its 293 overflowing edges); C spread the east legs over
the partitions' rows. The earliest sinks are always the partitions' SRAM
clock pins (431 to 468 ps), 115 to 145 ps ahead of the partitions' latest
registers, so the skew limit cannot be met at the pool until the partition's
taps land closer to its registers. Without them, the spread is the
partition's own registers (484 to 578 ps on 73ea808) and the register files.

Sign-off on 4df28be
-------------------

``signoff run --only parasitics,slack`` (``build/flow/emt_pool/eco-parasitics``
of that build) read setup met in every mode (+4.5 ps at SS), the first time
the pool has met setup. Hold missed at one path in capture and shift,
``u_clock_ctrl.phase_q[6]`` to ``scan_enable_out_q/D`` (-274.1 ps SS,
-170.7 ps FF), the launch on the unpadded divider and the capture on the
delayed branch, and at 35 core-to-ring paths in shift at the fast corner
(-35.9 ps and less, ``u_cfg_master`` into ``u_ring_node``), where the ring
domain's wire-heavy shift input is slower against the top's cell-padded root
than at the slow corner. The ECO round put 16 BUFx2 ahead of
``scan_enable_out_q/D`` (897 ps of setup to spare) and 1 to 4 ahead of each
ring end, and rerouted 137 nets. The whole run on that layout is in
``runs/signoff.csv``.

On the partition of b4dcf91
---------------------------

The partition's new tree (``runs/part_clock_b4dcf91.rst``) brings its
registers 50 ps earlier and its SRAM pins to 20 to 36 ps ahead of them. The
pool was built again from the placement of 4df28be, with the flow of
70b8957 and that partition's views, through routing and one ECO round. On
sign-off's extraction of the layout before the round, ``make
check-clock-tree`` passes for the first time:

=====================  ==========  =========  =====  =====  =======
Clock, mode            Insertion   Limit      Skew   Limit  Result
=====================  ==========  =========  =====  =====  =======
clk (func, capture)    498.6       600        79.3   100    pass
ring_clk               284.1       none       2.1    100    pass
shift_clk0             635.3       700        99.7   100    pass
shift_clk1 to 3        526.1 to    700        48.2   100    pass
                       552.4                  to
                                              55.6
=====================  ==========  =========  =====  =====  =======

``shift_clk0`` passes by 0.3 ps of skew: its latest sinks are the ring
node's registers at 635 ps, because the ring domain's shift input arrives at
249 ps without any delay step against the 199 ps that its balance aimed at.
Sign-off's timing of that layout read setup +51.4 ps and the same hold
misses as on 4df28be (``scan_enable_out_q/D`` -234.6 ps, 35 ring node ends in
shift), which the ECO round mended with 36 hold chains and 233 rerouted
nets. After the round sign-off (``--only parasitics,slack,electrical,
routing,power,ir``, ``build/signoff/pool-eco-check`` of that build) read
setup +51.4 ps and hold +6.0 ps in every mode at every corner, and electrical
and power passed.

The core sequencer on a delayed branch
--------------------------------------

The pool's whole run (below) failed sign-off's port skew check at one
register: ``u_clock_ctrl.core_sequence_q[0]``, which ended a scan chain on the
unpadded root, sat 443 ps off the mean clock of the other scan port registers
(limit 45 ps in func). 4d5255f gives both sequencer flops one delayed branch
(17 delay steps) and stops ending chains with them. Built like the layout
above (flow of 27bb6c4, no ECO round), the router's extraction puts the
sequencers at 510.6 ps in func, 40 ps later than the branch aimed at, so the
flat tree's skew is 96.1 ps, and the sequencer would still sit about 60 ps
off the port registers' mean, going by the top registers' mean of 445 ps. Its delay steps are placed west of the branch's
root, which stands beside the ``clk`` pin at the core's edge, and
legalization moves them. That layout had no sign-off run.

Not run
-------

73ea808's layout had no sign-off run; its figures above are the router's
extraction. The layout on the partition of b4dcf91 has had no whole run.
Skew and insertion were measured at the slow corner only.
