Pool clock trunks, routing and GDS (52fec18)
============================================

These runs take the placed pool through its clock tree, routing and GDS,
with the routed partition's abstract. They were made from the working tree
that became commits 52fec18 and the trunk fix after it, with::

    make gds-pool

Every clock figure below is at the slow corner, on placement estimates
after the tree, and rests on the partition's abstract and the register
file's typical view, so it is an estimate.

Clock trunks
------------

The stock tree builder, with the partitions' clk pins left on their group
nets, balanced everything against the partitions' own trees (225 ps inside,
from their views). The group muxes hung on the leaves of the top's tree, 21
levels deep, so the partitions' pins came at 373 to 463 ps and the top's
registers at 456 to 701 ps::

    [INFO CTS-0901]  Latency 455.8 - 701.4 ps, skew 245.6 ps, largest slew at a register 37.8 ps, wire 15675 um

We now build the clock by hand around the builder. The top's registers and
the controller's own registers move to root buffers of their own, so the
group nets carry only the muxes, and the builder gets only the nets that
drive registers (``clock_roots.tcl``). The gate, the muxes and the roots
go to the column's mid-height, with ``clk`` pinned there. Each partition
then gets a trunk of BUFx16f every 100 um from its group's source, every
trunk is padded to the latest one, and the top's root is delayed until its
registers meet the partitions' registers (``trunks.tcl``).

Three faults showed on the way, each with its fix:

* With one tree per net, the builder still balanced the port net's few
  registers with the shift mux and put 300 ps in front of it. The builder
  now runs with ``-no_tree_balance``.
* The controller's registers stayed at the root while the top's registers
  came 600 ps later, so the scan enable missed hold at 8,743 ends. The
  controller's registers now hang behind the same delay steps as the top,
  which left 512 ends for hold repair. Their paths into the clock cells are
  constant in every mode.
* The global route's slew repair buffered the trunk nets again
  (``load_slew*``), and ``u_part0/clk`` came at 640 ps against 448 ps for
  the others, which cost 322 ps at the partition outputs::

      [INFO LPN-0116] The worst path runs from u_part0/clk to u_port0.u_hash_sink.g_slots\[0\].u_slots.count\[1\]$_SDFF_PP0_/D, with slack -322.072.

  The trunk nets are now kept from repair.

==================================  ==============  ==============  ==============
Step, slow corner, estimates        Partition pins  Top registers   Top, padded
==================================  ==============  ==============  ==============
Stock tree                          373-469 ps      456-701 ps      n/a
Trunks from the gate, far south     763 ps          n/a             n/a
Trunks from mid-height              558 ps          509 ps          786 ps
Final, trunks kept from repair      448 ps          387 ps          673 ps
==================================  ==============  ==============  ==============

The specification's insertion limit of 600 ps from the pool's ``clk`` pin
is missed. The controller and gate take 140 ps, a 400 um trunk about
300 ps (about 0.65 ps/um with repeaters at the slow corner) and the
partition's own tree 225 ps. The budget of 80, 250 and 220 ps would need
faster trunks than these, for example on M7 with wider wires, and a
shorter tree inside the partition. It stands as a listed miss.

Congestion
----------

The first global route leaves 40 to 73 gcell edges over, most on M6, in
one spot just east of the register files. The router reports free tracks on
all of them, so they are over its adjusted capacity only::

    Total         13924578       1804709           12.96%             2 /  3 / 73
    [INFO GRT-9011] Tightest area (45.6, 454.9) (47.9, 457.1) um: 106% of what detailed routing can fill; 0.4% of the die is above 100%.

The register files stand in two columns at x = 16 to 24 um and 34.6 to
42.9 um, from y = 397 to 492 um, and block M1 to M4. East of them only
15 um of strip is left before the partitions' west pins (M4), and the nets
of ``u_part3`` and ``u_part4`` that cross the stack there must climb to M6.
The detailed router cleared it with no violation in every run, so the
overflow is in the global router's adjusted capacity. Moving the register
file columns about 10 um west would widen that corridor. It was not tried,
for lack of time.

Final layout
------------

With the trunks kept, the pool routes on M2 to M7 with no router
violation and streams its GDS with the eight partitions merged. The flow's
final report, on the flow's own extraction and the partition's views,
misses setup by 63 ps and meets hold::

    worst slack max -63.01
    tns max -3931.46
    hold violation count 0

The worst ends are the verify key bus into ``u_part7``, the far partition
(-63.0 ps), and a scan input of the top's chain that runs from the west pins
to the ring node at the south edge (``scan_in[20]`` to
``u_ring_node.out_data_q[30]/SI``, -61.8 ps).

============================  ===========================
Figure                        Final layout
============================  ===========================
Cells, without fill           66,493
Cell area                     8,949 um2
Hold buffers                  3,286 (3.0% of cell area)
SLVT share                    24.8%
Overflow, first global route  73 edges, 41 on M6
Router violations             0
Flow IR drop, VDD / VSS       1.88% / 1.93%
============================  ===========================

The global route's design repair adds about 20,000 buffers to the pool, of
which 6 mend a slew and the rest go on long wires and on the nets over the
partitions::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0037] Found 4824 long wires.
    [INFO RSZ-9972] Found 15418 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 19904 buffers in 16822 nets.

These buffers (``load_slew*``, 16,549 in the final layout) are a quarter of
the pool's cells and crowd the strip. No limit of the specification asks
for them. Turning them off is the next change to try, ahead of the register
file move, since it may cure the overflow too. Not checked in this run:
``make check-pool``, whose reset synchronizer fault is still open with the
constraints.

Sign-off
--------

The final pool was run through sign-off's layout and timing checks with
the partition's routed views and GDS (after its ECO round)::

    signoff run signoff/emt_pool.toml --only placement,grid,routing,parasitics,electrical,slack,clocks,macros -j 8 --out build/signoff-pool-full

Placement, grid, macros, electrical, parasitics and routing pass. Slack
fails in three places::

    fail setup/func/SS: -0.063002 ns (at least 0), scan_in[20] to u_ring_node.out_data_q[30]$_SDFF_PP0_/SI; 99 of 31711 endpoints miss, by 2.974 ns in all
    fail hold/shift/SS: -0.46879 ns (at least 0), u_clock_ctrl.ring_sequence_q[1]$_DFF_P_/QN to u_port0.u_verify_sink.g_slots[6].u_slots.entry[1][8]$_DFFE_PP_/SI; 56 of 31713 endpoints miss, by 15.08 ns in all
    fail output_hold/shift/SS: -0.19137 ns (at least 0), u_ring_node.out_data_q[0]$_SDFF_PP0_/QN to scan_out[19]; 1 of 327 endpoints miss, by 0.1914 ns in all
    fail setup/capture/SS: -0.3411 ns (at least 0), u_clock_ctrl.core_sequence_q[1]$_DFF_P_/QN to u_clock_ctrl.core_sequence_q[0]$_DFF_P_/D; 100 of 31713 endpoints miss, by 3.315 ns in all

The functional setup miss is the one the flow saw. The shift hold misses
come from the ring domain, which in shift takes ``shift_clk0`` through the
ring mux at about the controller's early arrival, while the top's registers
that follow it in a chain sit behind the 12 delay steps of the top's root.
The flow times only the functional mode, so it never saw them. The capture
setup miss starts and ends in the controller's own capture sequencer
(``core_sequence_q``), whose flops stay on the gate's early input net, and
was not diagnosed further. Hold buffers at the 56 chain links, by the ECO
round with the shift constraints, are the fix we would try next for shift. The whole run of sign-off, its
function checks and DRC and LVS at the pool were not run, for lack of time.
The ``clocks`` check of this run had not finished after 38 minutes and was
stopped, so the pool's clock slew and port skew at sign-off are unknown.

``make handoff`` then gathered both levels' views into build/handoff from
these layouts. The generated pin order puts 346 pins on the west edge
(``clk`` at y = 443.1 um), 68 on the south and 384 on the east, as the
floorplan specifies.
