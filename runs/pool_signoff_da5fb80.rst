Pool sign-off on the select fix (flow of 72063f6)
=================================================

The pool was built three times on the partition of b4dcf91. The first
build (flow of 0dd4569) met sign-off's timing and every own check then in
the flow, and a clean ``make signoff`` of it passed at the partition and
got through all but DRC and levels at the pool. The new select flight check
(``check-ring-select``, d7ccfd8) then found the shift select reaching the
clock controller's muxes up to 217 ps after the first capture edge, so the
select's gates were moved and its south branches buffered (72063f6), and
the pool was built again from its clock tree step and signed off.

What changed
------------

* 92be879: the core sequencer's delayed branch aims 40 ps early
  (``SEQUENCER_TRIM``), since its routed arrival on 27bb6c4 came out 40 ps
  after the estimate. The sequencers no longer end scan chains.
* 0dd4569: the pool's ECO round repairs hold to 10 ps, since the flat check
  had timed a lookup key input 1.6 ps short of hold in shift where sign-off
  met it with the 5 ps margin.
* 72063f6: the gates that combine the shift select with ``test_mode`` stand
  beside the ``clk`` pin with the select flop and the muxes, and the ring
  mux's select and the ring gate's test enable run to the south edge over
  chains of six BUFx16f each. Before, the gates sat 146 um down the strip,
  where the placer had put the whole controller, and repair's buffers on the
  way back took 77 to 131 ps a stage.

Results
-------

Sign-off's extraction and timing, own checks at 164cf10, in ps. A is the
layout of 0dd4569 with its ECO round (timing from ``signoff run --only
timing`` on that layout, the own checks from d7ccfd8). B is the layout of
72063f6 with its ECO round, from sign-off's whole runs of it (both read the
same slack).

==========================================  ===============  ===============
Class                                       A (0dd4569)      B (72063f6)
==========================================  ===============  ===============
Setup, SS (func)                            +40.6            +14.9
Setup before the ECO round                  +40.6            -10.9
Hold, FF (every mode)                       +10.0            +10.0
``clk`` insertion / skew, SS                496.5 / 72.6     498.7 / 75.6
``clk`` insertion / skew, FF                313.1 / 65.5     314.6 / 66.4
``shift_clk0`` insertion / skew, SS         647.6 / 97.9     637.6 / 91.0
``shift_clk1`` to 3, SS                     543 to 558 /     542 to 556 /
                                            55 to 58         57 to 58
Select at the ``clk`` side, margin SS       -217.4 to        +191.3 to
                                            -139.8           +281.5
Ring mux select, margin SS                  -175.2           +181.5
ECO hold endpoints / steps                  67 / 239         54 / 219
Hold buffers, top (area)                    3,070 (3.41%)    3,046 (3.31%)
Repeaters, top                              10,788           12,156
SLVT, top                                   18.2%            21.9%
Top cells / pool cells                      52,032 /         53,384 /
                                            227,576          228,928
Global route overflow (edges)               55               130
==========================================  ===============  ===============

On B the clock reaches the group muxes' outputs at 106.4 ps, the far
partitions' ``clk`` pins at 289.5 and 290.4 ps and the near ones at up to
324.5 ps, so the far trunk takes 183.1 ps. The partition's own tree adds
174.2 ps to its latest register (498.7 ps), and the top's latest register
sees 458.5 ps (sign-off's extraction, SS, func; the specification's budget
table).

The pool's cells on B split into 28,243 logic, 9,414 flops, 12,156
repeaters, 3,046 hold buffers and 525 clock cells, and each partition's
into 13,410, 5,236, 2,217, 905 and 175 (``make check-cells``).

B's setup before its ECO round was -10.9 ps at two endpoints,
``cfg_stage_wdata_q[19]`` into ``u_part6`` and ``u_part7``, which the round
mended by upsizing two cells. The layouts share their placement, and the
post-tree repair of B ran more rounds (1,453 buffers removed, 779 inserted,
24,614 resized, then two more rounds) than A's, which left more repeaters
and SLVT cells. The cause of that difference was not traced.

Clean ``make signoff`` of 0dd4569
---------------------------------

From an emptied build, the partition's flow and ECO round reproduced the
partition of b4dcf91 (its three Liberty views are identical byte for byte),
and its whole run said SIGNOFF PASS with 28 checks, recorded in
``signoff.csv`` (setup +101.0 ps, hold +11.4 ps, 53.59 mW). The pool's whole
run at 0c57096 then passed 25 checks, among them LVS, equivalence, crossings,
gate-level simulation, slack, constrained, exceptions, electrical, power and
routing. Clocks failed only on the pending row of the port skew, under which
nothing failed any more, and IR stayed open on its tool row. It was stopped
during DRC (81 of 534 windows done) once the select miss was found, so it
was not recorded.

Own checks on B
---------------

Every own check passes on B (``doc/checks.rst``): flat timing in every mode
and corner (least hold +1.3 ps in shift at FF, on ``ring_in_data[20]``), the
clock tree at both corners, the select flight, cells, scan shift, four-state,
pool IR (1.19% VDD, 1.43% VSS), shift IR at both levels, and every bad-input
case. ``make check-pool``, the placed pool's floorplan and constraint
checks, had failed since the pool's first placement on two faults of its
own: it counted the synchronizer stages, which stay off the chains by
design, as flops missing from a chain, and the router's timer lists the
reset synchronizers' first stages as unconstrained because the constraints
bound them by ``set_max_delay`` alone. Both are mended in 93ab57d (a listed
endpoint passes only once a maximum delay is seen to end at it), and the
check passes on B. The IR solve now also fails on a power report that lacks
instances, since a run that read sign-off's report while it was still being
written let the sparse-grid case pass.

Whole run of B
--------------

The first whole run of B (14 jobs, at da5fb80) passed 27 checks, DRC among
them, and failed levels: the partition's PASS run beside it was that of
6b6d9c5, made before the pool's RTL changes, so its RTL no longer matched.
It was not recorded, and for a second reason. While it ran, a picture
target of the flow copied the pool's layout before its ECO round over the
final one (the flow's final stage looked stale to make after a merge had
touched its scripts, and it ran the clock tree to GDS again), so its DRC,
LVS and routing checks read a mix of the two layouts. The final views were
restored from the ECO round's results, the partition's whole run was made
again beside them at the current RTL, and the pool's whole run was started
again.

The partition's run at a22892b said SIGNOFF PASS with 28 checks and the same
figures. The pool's run beside it, on the restored views, had passed 19 checks
(slack, gate-level simulation, power and mutants among them) when this was
written, and its DRC had started. The machine was replaced before its report
was read, so it is not counted. The clean ``make signoff`` at e506f88 rebuilt
this layout byte for byte and completed both whole runs
(``signoff_e506f88.rst``).

Not run
-------

B's whole run reused the partition and the pool's placement of the build
of 0dd4569 (A's build), whose flow files for those stages are unchanged,
rather than one ``make signoff`` call. A's DRC did not finish.
