Own checks
==========

Sign-off judges each level on its own, and some targets of doc/spec.rst are
left to us. The scripts in ``scripts/checks`` measure them, each behind a make
target in ``mk/checks.mk``. Every target exits non-zero on a miss, on a
missing input and on a line of a report that it can't read.

The inputs are the final views of both levels (``emt_part.odb``, ``.v`` and
``_slow.spef`` under ``build/flow/emt_part/final`` and
``build/flow/emt_pool/final``), which hold each level's ECO round where one
was run. Until they exist every target stops on the missing file. With
``CHECK_STAGE=placed`` the checks read the placed databases (``3_place.odb``)
instead, and write their netlists and parasitics estimated from placement.
``CHECK_FLOW`` names another flow folder, such as a saved run::

    make check-flat-timing check-clock-tree check-ring-select check-cells check-scan-shift check-four-state
    make check-cases CHECK_FLOW=build/flow/runs/ca0895f/flow CHECK_STAGE=placed

The logs go to ``build/checks/final`` (``build/checks/placed`` with
``CHECK_STAGE=placed``, beside the placed views), except those of the
four-state runs and the pool IR solve, which go to ``build/checks/four_state``
and ``build/checks/pool-ir``.

Checks
------

==========================  ==============================  ===============================  ==============================
Target                      Reads                           Limit                            Fails
==========================  ==============================  ===============================  ==============================
``check-flat-timing``       both netlists, sign-off's       no negative setup or hold slack  any negative slack
                            extraction of each level at
                            each corner (the partition's
                            eight times), SS and FF
                            Liberty
``check-clock-tree``        the same                        600 ps insertion from ``clk``,   either limit in any mode
                                                            700 ps for the shift clocks,     at either corner
                                                            100 ps skew on every clock
``check-ring-select``       the same, ``capture`` mode      the select at every clock mux    a select later than either
                                                            and gate before ``clk`` rises
                                                            at F+4, and at the ring mux and
                                                            gate within the ``ring_clk``
                                                            rule of doc/clocking.rst
``check-cells``             both databases                  SLVT 32% of cells at each        SLVT, hold area, or a
                                                            level, hold buffers under 8% of  macro count other than 54
                                                            cell area, 54 macros
``check-scan-shift``        both netlists, the flow's       300 flops per chain, every       a chain that loses the
                            ``scan_chains.tsv`` per level   chain as long as stitched, each  pattern, a length, or a
                                                            group at its own shift edges     change off its group's edges
``check-four-state``        the RTL of ``emt_pool``, and    no unknown control output once   any unknown value, a wrong
                            the final netlists of both      its reset has acted, every ring  or missing response, or a
                            levels with the kit's cell      response as expected             missing netlist
                            models
``check-shift-ir``          signoff/\*-shift-ir.toml        3% per rail at 1.25 times the    sign-off's power or ir check
                                                            shift power (sign-off's split)
``check-pool-ir``           the pool's database, its grid   1.8% per rail at the pool, with  a rail above 1.8%, or no
                            script, the power of its        each partition's current spread  figure from the solver
                            sign-off run                    over its supply pins
==========================  ==============================  ===============================  ==============================

Flat timing
~~~~~~~~~~~

One timing session runs for each mode and corner. It reads the partition's
netlist and the pool's, links ``emt_pool`` with all eight copies as real
logic, reads the pool's SPEF and then the partition's once for each copy
(``read_spef -path u_partN``), and applies the mode's SDC from
``constraints/emt_pool``. The SPEFs are sign-off's own extraction of the
corner, from the levels' whole runs (``build/signoff/NAME/parasitics``), so a
missing run stops the check. The port budgets count from the pool register
nearest the mean clock arrival of the pool's own registers, as they do in
sign-off's run of the pool with the partitions as blocks. Counted over every
register of the flat design, the partitions' earlier registers had moved the
reference by about 40 ps and read hold misses of up to 118.5 ps on the lookup
ports and scan inputs that were not there. The partition's ``derates.tcl`` follows, so that
its SRAMs keep their 10% derate. With a built tree the clocks are propagated
and ``::clock_tree_built`` is set, as the SDC's port budgets expect.

Every driver with a load must have parasitics. Tie cells and the unused carry
outputs of adders have none and are passed over. The kit's ``ICGx1`` passes
no rising edge in the timer while its ``SE`` or ``ENA`` is held at 1, so the
sequential Liberty files are read from copies in ``build/checks/lib`` with
that condition removed. Until release 1.1 the make pattern that picked those
files matched none, so the checks of release 1.0 read the kit's own files.
Whether that changed any of their figures was not checked.

Clock tree
~~~~~~~~~~

The same flat session, once for each mode and corner, takes every register
clock pin and the ``clk``, ``rclk`` and ``wclk`` pins of every macro. For
each clock that reaches a pin, the insertion delay is the late arrival of the
pin's active edge (the fall for ``DFFL`` and ``SDFL`` flops) less the time of
the clock edge, derates included. Skew is the spread of those arrivals over one clock's
sinks, so the SRAMs' early tap and the clock controller's own flops count.
The divider flops that drive the shift clocks are part of the tree and are
left out. The clock controller's other registers on the unpadded roots at the
clock pins (``CHECK_SOURCE_REGISTERS`` in ``mk/checks.mk``: the divider's
state, the mux selects and the ring domain's capture sequencer) count against the
insertion limit but not the skew, and the latest of them is reported on its
own. ``ring_clk`` has no insertion limit of its own and is only reported.
The insertion limits bind at the slow corner, but both corners are held to
them. The fast corner is there for the skew, since the near trunks and the
top's root are padded with cells, which speed up more at FF than the far
trunks' wire.

Select flight
~~~~~~~~~~~~~

``shift_select_q`` switches every clock mux and gate of the controller on
the falling edge of ``clk``, at S+1.5 into shift and at F+3.5 out of it. The
modes hold its loads by case analysis, so no timing run sees that path.
``make check-ring-select`` runs the flat session of ``capture`` at each
corner, reads the early rise of ``clk`` at each mux and gate's clock input
for F+4 under the mode's own case analysis, then takes the case analysis off
the selects and test enables and reads the late arrival of the select at
every pin it reaches (``u_select_inv/A``, ``u_and_or/B2`` and, after the
inverter, ``u_and_or/A2`` of each mux, ``u_cell/SE`` of each gate). Both
figures count from the falling edge at the ``clk`` pin, with the flop's clock
arrival and the derates.

The check fails if a select is later than ``clk``'s rise at F+4 at its mux or
gate, or if the ring mux and gate settle later than the ``ring_clk`` rule
allows. A rule of F+N (``CHECK_RING_EDGE``, 6) leaves (N - 3.5) x 909 ps,
less one ``clk`` cycle of margin (``CHECK_RING_MARGIN``), which is
1,363.5 ps for F+6. The ring gate's clock comes through the ring mux, so the
rise at the ring mux's shift input stands for both. That rise, and the ones
at the gates, assume that ``clk`` passes the shift mux on time. Where the
shift mux's own select is late, they come later than the check assumes, so
the verdicts of the gates and the ring mux are pessimistic and those of the
muxes are not. The log also lists the cells from the flop to the ring mux's
select with their arrivals.

The switch into shift at S+1.5 is not judged. By reasoning, a late select
there lets the rise of ``clk`` at S+2 through the shift mux as a short pulse,
which reaches only the core sequencer, then holding zeros, and the closed
core gate, while the group muxes and the ring mux pass inputs that are low.
No simulation with delays has shown this.

Cell mix
~~~~~~~~

Taps, fill and decap count nowhere. A hold buffer is an instance named
``hold<N>``, the name that the flow's timing repair gives every buffer it adds
for hold. The pool's totals count the partition's cells and macros once for
each of the eight copies. The cell count is reported against the plan's
176,000 and does not fail.

Scan shift
~~~~~~~~~~

The testbench ``scan_shift_tb.sv`` drives the pool's netlist, with the
partition's netlist and the macro models of ``sim/``, as doc/clocking.rst has
the tester do it. It holds ``test_mode`` low for four edges, raises it, applies
the first bit of every chain and raises ``scan_en`` for 8 x 348 - 5 cycles,
so that its first low sample comes at S+8n-5, inside the last round and
at the earliest point that doc/clocking.rst allows (``CHECK_SCAN_LATE``). Each
group's inputs change and its outputs are strobed after the group's falling
shift clock edge (S+8+2g+8r). The pattern is random and differs between
chains.

``scan_shift.py`` then judges the log. Every output must change only just
after its group's rising shift edge (S+4+2g+8r), or at the two capture
pulses (F+4 and F+5) that follow the last round when the pattern has loaded
ones into the capture sequencer. For each of the 224 chains
(32 of the top, 192 of the partitions through ``pscan``) it looks for the one
length at which every later strobe equals the bit applied that many rounds
before, inverted once per flop because SDFH has only QN. That length must
equal the chain's length in the flow's ``scan_chains.tsv`` and be at most 300.
On the build of e506f88 the check passed with the first low sample at
S+8n-5 and at S+8n+2, the two ends of the allowed window, and failed one
edge outside it at each end (118 misses at S+8n-6, outputs
changing off their shift edges at S+8n+3). ``make check-cases`` runs the
S+8n-6 case.
The netlist simulation starts from unknown values and uses the kit's cell
models with all three threshold names (``cell_models.py``).

Four-state reset
~~~~~~~~~~~~~~~~

``four_state_tb.sv`` runs the pool in four states from an unknown start,
once on the RTL and once on the final netlists of both levels
(``CHECK_POOL_NETLIST`` and ``CHECK_PART_NETLIST``) with the kit's cell
models, ``sim/fakeram_256x128.v`` and ``sim/fakeregfile_64x64.v``. In the
netlists every register starts unknown, and the cell models' delays and
timing limits are all zero, as in the scan shift run. ``make
check-four-state`` runs both and fails when either fails, and
``check-four-state-rtl`` and ``check-four-state-netlist`` run one each. Each
run ends with a ``FOUR-STATE rtl`` or ``FOUR-STATE netlist`` line with PASS or
FAIL, and it fails without its PASS line, on an error of the simulator and
when a netlist is missing.

The clocks run at their rated periods (``clk`` 909 ps, ``ring_clk`` 5 ns),
with ``test_mode``, ``scan_en``, the scan inputs and the lookup inputs at 0.
``rst_n`` and ``ring_rst_n`` are low together from time 0 for 30 ns. The
bench then reads ``ID``, starts a table clear (0x2 into ``CONTROL``) and reads
``STATUS`` until bit 0 falls, does the same for a BIST (0x1), and reads
``BIST_FAIL``. A read follows with a one-edge ring reset while it is in the
core, then a read, a one-edge core reset and a read. Last, both resets are
low together for 30 ns again before a final ``ID`` read. Every access must be
answered within 60 ``ring_clk`` cycles with its own address, status 0 and the
expected data (``0x454D5401`` for ``ID``, 0 for writes and ``BIST_FAIL``, and
done without a fail in the last ``STATUS`` of each command). The read met by
the ring reset must get no answer, and the one just after the core reset may
get status 1 once, as doc/interface.rst allows, and is then repeated.
``lkpN_ready`` must be 1 at the 14th ``clk`` edge after each release of both
resets.

The control outputs are sampled between the edges of their clock, and one
unknown sample fails the run. ``lkpN_ready`` and ``resN_valid`` count from
the fourth ``clk`` edge after the first low sample of ``rst_n``. The
partitions' ``hreqN_credit``, ``hrspN_valid``, ``vreqN_credit``,
``vrspN_valid`` and ``cfg_rvalid`` are read at the ports of the ``u_partN``
instances, which the netlist keeps, and count from the tenth edge, which
covers the synchronizer, the stretch and the partition's own reset register.
``ring_out_valid``, and ``ring_out_data`` while it is valid, count from the
second ``ring_clk`` edge after the first low sample of ``ring_rst_n``. The
checks stay on through the later resets. Data outputs still unknown at the
end are named in a note line and not judged.

Shift IR drop
~~~~~~~~~~~~~

``signoff/emt_part-shift-ir.toml`` and ``signoff/emt_pool-shift-ir.toml``
include the locked limits and repeat each level's configuration, with
``[power] mode = "shift"`` and the workload ``+test=shift_power``, given as
plusargs since sign-off's design check allows the bench at most twelve runs
of its own: the bench
puts the pool in test mode before the first clock edge, with ``scan_en``
high, the ring clock held and random bits on every scan input, so that every
chain shifts for 640 rounds, each scan flop toggles at 50%, and a
partition's ``clk`` pin sees only its shift clock. The pool's variant counts
each partition at 30.01 mW, the partition's own shift figure. The target runs
``signoff run ... --only power,ir`` for each into ``build/checks/shift-ir-LEVEL``.
The two files must be kept in step with ``signoff/emt_part.toml`` and
``signoff/emt_pool.toml``.

Sign-off's power and ir checks on both variants passed at 29df971 on the
bench's ``shift_power`` run: the partition (signoff 1.6d, its final layout) drew 30.01 mW and
dropped 0.080% on VDD and 0.079% on VSS against its 0.6% share; the pool
(layout of b7f9ddb, the partitions then counted at 0 W) drew 22.73 mW and
dropped 0.83% on VDD and 0.82% on VSS against 1.8%. The bench's ``shift``
run, the workload before, spends most of its time in functional traffic,
so the partition's ``clk`` pin ran at 0.909 ns and sign-off's period check
failed there; it also waited only five core cycles for two ``ring_clk``
pulses, which fails with ``ring_clk`` at 5 ns, and now waits for them in
ring periods. With the workload given as plusargs, the partition's variant
passed power and ir again at 8ca3f17, and the pool's, on the layout of
9291f54 after its two ECO rounds and with each partition at 30.01 mW, drew
262.9 mW and dropped 1.11% on VDD and 0.86% on VSS (at ``u_part3`` and
``u_part5``, where sign-off puts a partition's current) against 1.8%, at
adccdf4.

Pool IR drop
~~~~~~~~~~~~

Sign-off's ir check on the pool counts each partition at its own run's
53.47 mW (``signoff/emt_pool.toml``) but puts that current at one point of
the partition's M6 supply pins, at x 170.2 um, so that 76 mA runs out along
0.288 um pin shapes: its worst drop on the routed pool with the grid of
9291f54 was 1.97% on VDD, at ``u_part3`` (170.21, 389.45), with 8 mV across
the first 4 um of pin shape, where a partition really draws its current
over its whole area through its own grid (measured there at 0.25%).
``signoff/pending`` lists this as a limitation of the tool. ``make
check-pool-ir`` stands in: ``scripts/ir_trial.tcl`` takes the grid off the
final pool, builds it again from ``flow/emt_pool/pdn.tcl`` and solves each
net with the router's solver, each instance at the power of the pool's
sign-off run (``build/signoff/emt_pool/power/instances.tsv``), each register
file at 1.5 mW more and each partition at 53.47 mW spread over its supply
pins. On that final pool it gave 1.19% on VDD and 1.43% on
VSS, at the register files by the west edge; with the grid before (M7 every
10.8 um, M8 every 25 um) it gives 2.71% and 2.62%, near sign-off's 2.64%
and 2.58% on that grid.

Bad inputs
----------

``make check-cases`` runs each check once on a bad input and fails unless the
check fails with its own verdict line. The cases are in ``tests/cases``.
Each case writes everything into a folder of its own,
``build/checks/cases/caseN_TARGET`` with its console output in ``case.log``,
so the logs of the real checks are left as they were. With
``CHECK_STAGE=placed`` the cases read the placed views of the real checks.

============================  ================================================  ==========================================
Target                        Case                                              Seen
============================  ================================================  ==========================================
``check-flat-timing``         ``checks_flat_timing_uncertainty.sdc`` (227 ps    func, capture and shift at the slow
                              setup uncertainty on ``clk``)                     corner, setup WNS -181.8 ps in func
``check-clock-tree``          ``checks_clock_tree_latency.sdc`` (700 ps of      every clock at both corners: ``clk``
                              source latency)                                   latest sink at 1,198.7 ps (SS) and
                                                                                1,014.6 ps (FF), shift_clk0 at
                                                                                1,337.6 ps (SS)
``check-ring-select``         ``CHECK_RING_EDGE=4`` (the ``ring_clk`` rule two  the ring mux at 328.6 ps against
                              edges earlier, which leaves nothing after the     -454.5 ps at SS
                              margin)
``check-cells``               ``checks_cells_lost_macro.tcl`` (one SRAM         46 macros for 54
                              removed from the partition)
``check-pool-ir``             ``checks_pool_ir_sparse_grid.tcl`` (the grid      VDD 4.13%, VSS 4.40% against 1.8%
                              with M7 every 21.6 um and M8 every 50 um)
``check-pool-ir``             ``checks_pool_ir_short_power.tsv`` (a power       no result: the report lacks 53,179 of
                              report cut after two rows)                        53,179 instances
``check-scan-shift``          ``checks_scan_broken_chain.tcl`` (one scan flop   chain 2 of every partition keeps no
                              of the partition loses its scan input)            pattern, 8 misses
``check-scan-shift``          ``CHECK_SCAN_LATE=-6`` (``scan_en`` first low     118 misses: the last round is cut short
                              one edge before the allowed window)
``check-four-state-rtl``      ``checks_four_state_no_reset.patch`` (the         a core control unknown
                              in-flight store's retire index loses its reset)
``check-four-state-netlist``  ``checks_four_state_ring_up_high.py`` (a copy of  ``ring_out_valid`` unknown from the first
                              the pool netlist with the core half's             ring access, then ``lkpN_ready`` and the
                              synchronized ``ring_up`` tied high, which undoes  partitions' controls, and no response
                              the reset-crossing repair)
============================  ================================================  ==========================================

Every case was caught by ``make check-cases`` at 164cf10 on the views of
the layout of 72063f6, the short power report at the commit that added it,
and every case again in the clean ``make signoff`` at e506f88
(``runs/signoff_e506f88.rst``). On the clock-gated layouts of 547edbc two
cases stopped failing, because the layouts had improved past them: the
ring side now settles at F+3.86, so the rule at F+5 passes, and the grid of
M7 every 10.8 um and M8 every 25 um read only 0.94% at the lower power. The
cases now take the rule at F+4 and a grid of half that density, and the
figures above for these two are from their runs on those layouts; the other
seven were caught there too.
The two four-state cases were last caught in a run of ``make check-cases``
limited to them, on the final netlists of the repaired pool
(``/var/cache/jubail-emt/s10/benchB/build/checks/cases``).
The IR solve checks that the power report names every instance but fill
and decap cells, because a run that read the report while sign-off was
still writing it gave 0.82% for the sparse grid and let that case pass.

Hand-off
--------

``make handoff`` ends with ``scripts/handoff_manifest.py``, which fails on a
missing or empty view, on a copy of a final view (GDS, netlist, SPEF) that
differs from the final one, on a view written from the final database
(LEF, Liberty, per-mode SDC, pin order) that is older than it, and on an IR
report whose sign-off run read another DEF than the final one (its
``report.json`` gives the hash of each input). It copies each level's IR
logs and voltage maps in func and shift into the hand-off with a summary,
and writes ``MANIFEST.tsv`` with each file's size, hash, source and run and
the commit. On the build of e506f88 it failed, as it should, on a netlist
copy with one added line, on a missing shift IR report and on a pool SDC
back-dated before the final database, and passed once each was restored.
It also fails when the hand-off's ``INTEGRATION.rst`` is not
``doc/integration.rst`` as committed: on the same build it failed with one
added line and with the file missing, and passed with the copy.

Last figures
------------

Layout of ebb193f's flow
~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the scripts at d4e9396 on the partition of
91cedce's flow and the pool of ebb193f's flow, each with its ECO round, on
sign-off's extraction from the pool's whole run
(``runs/reset_crossing_ebb193f.rst``). Every check passes.

Flat timing, in ps:

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  ======  =========  =========  ========  ========
func     slow    49.6       0          26.6      0
func     fast    261.3      0          9.7       0
shift    slow    225.0      0          26.6      0
shift    fast    306.2      0          5.9       0
capture  slow    49.6       0          26.6      0
capture  fast    261.3      0          9.7       0
=======  ======  =========  =========  ========  ========

The least hold, 5.9 ps in ``shift`` at FF, is at the lookup tag input
``lkp1_tag[4]`` into ``u_port1.in_tag[4]``.

Clock tree, in ps:

=======  ==========  ======  =========  =====  =====  ==========  ======
Mode     Clock       Corner  Insertion  Limit  Skew   Controller  Result
=======  ==========  ======  =========  =====  =====  ==========  ======
func     clk         slow    496.7      600    89.2   42.5        pass
func     clk         fast    301.7      600    59.1   23.7        pass
func     ring_clk    slow    303.1      none   2.6    149.0       pass
func     ring_clk    fast    190.1      none   3.1    99.5        pass
shift    shift_clk0  slow    602.5      700    70.2   445.6       pass
shift    shift_clk0  fast    369.3      700    57.9   264.6       pass
shift    shift_clk1  slow    556.1      700    52.0               pass
shift    shift_clk1  fast    329.6      700    29.5               pass
shift    shift_clk2  slow    557.0      700    52.8               pass
shift    shift_clk2  fast    329.7      700    29.8               pass
shift    shift_clk3  slow    534.7      700    51.2               pass
shift    shift_clk3  fast    329.1      700    26.0               pass
shift    clk         slow    440.2      600    0      42.5        pass
shift    clk         fast    263.7      600    0      23.7        pass
=======  ==========  ======  =========  =====  =====  ==========  ======

``capture`` gives the figures of ``func``. The select flight passes at both
corners, the ring side settling at F+3.89 at SS with 1,363.5 ps left before
the ``ring_clk`` rule of F+6.

Cell mix:

==========  =======  =====  ============  =========  ======  ======  =========  =====
Level       Cells    SLVT   Hold buffers  Hold area  Logic   Flops   Repeaters  Clock
==========  =======  =====  ============  =========  ======  ======  =========  =====
emt_part    18,605   2.1%   2,399         5.92%      8,903   5,236   1,795      272
emt_pool    51,091   17.1%  2,672         3.12%      28,574  9,423   10,013     409
Pool        199,931
==========  =======  =====  ============  =========  ======  ======  =========  =====

The scan shift passed, with 224 of 224 chains intact at lengths of 161 to
298 and all 699 output changes at their group's shift edges. The
four-state runs passed on the RTL and on both final netlists, 26 responses
each and no unknown control sample. The pool IR solve read 0.43% on VDD and
0.52% on VSS. In shift, sign-off's ir check read 0.08% on both rails at the
partition and 1.10% on VDD and 0.91% on VSS at the pool, both passes. All
ten bad-input cases were caught.

Layout of fdbba2e's flow
~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the scripts at fdbba2e on the partition of
91cedce's flow and the pool of fdbba2e's flow (RTL of 30d0e40), each with
its ECO round, on sign-off's extraction from each level's whole run
(``runs/reset_crossing_fdbba2e.rst``). Every check passes.

Flat timing, in ps:

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  ======  =========  =========  ========  ========
func     slow    60.6       0          28.6      0
func     fast    251.6      0          9.7       0
shift    slow    180.1      0          28.4      0
shift    fast    293.1      0          2.4       0
capture  slow    61.2       0          28.6      0
capture  fast    251.8      0          9.7       0
=======  ======  =========  =========  ========  ========

The least hold, 2.4 ps in ``shift`` at FF, is at lookup key inputs of port
1 (``lkp1_key[61]`` into ``u_port1.in_key[61]``), whose port reference here
is ``cfg_stage_addr_q[12]``. ``scan_out[31]``, which missed by 13.7 ps on
the layouts of 547edbc, is no longer among the three worst: the pool's ECO
round now repairs the scan outputs to 100 ps of hold against sign-off's
reference, which put 4 steps there.

Clock tree, in ps:

=======  ==========  ======  =========  =====  =====  ==========  ======
Mode     Clock       Corner  Insertion  Limit  Skew   Controller  Result
=======  ==========  ======  =========  =====  =====  ==========  ======
func     clk         slow    500.7      600    78.5   40.2        pass
func     clk         fast    302.3      600    58.6   22.1        pass
func     ring_clk    slow    263.3      none   5.3    150.5       pass
func     ring_clk    fast    165.8      none   10.4   99.5        pass
shift    shift_clk0  slow    605.3      700    57.4   494.1       pass
shift    shift_clk0  fast    368.3      700    55.1   290.4       pass
shift    shift_clk1  slow    557.8      700    56.1               pass
shift    shift_clk1  fast    327.1      700    28.9               pass
shift    shift_clk2  slow    561.1      700    59.3               pass
shift    shift_clk2  fast    329.9      700    31.0               pass
shift    shift_clk3  slow    535.8      700    51.1               pass
shift    shift_clk3  fast    330.3      700    26.3               pass
shift    clk         slow    485.0      600    0      40.2        pass
shift    clk         fast    283.0      600    0      22.1        pass
=======  ==========  ======  =========  =====  =====  ==========  ======

``capture`` gives the figures of ``func``. The select flight passes at both
corners, the ring side settling at F+3.91 at SS with 1,363.5 ps left before
the ``ring_clk`` rule of F+6.

Cell mix:

==========  =======  =====  ============  =========  ======  ======  =========  =====
Level       Cells    SLVT   Hold buffers  Hold area  Logic   Flops   Repeaters  Clock
==========  =======  =====  ============  =========  ======  ======  =========  =====
emt_part    18,605   2.1%   2,399         5.92%      8,903   5,236   1,795      272
emt_pool    52,641   22.4%  2,410         2.71%      28,559  9,420   11,759     493
Pool        201,481
==========  =======  =====  ============  =========  ======  ======  =========  =====

The scan shift passed, with 224 of 224 chains intact at lengths of 160 to
298 and all 661 output changes at their group's shift edges, and so did the
four-state run. The pool IR solve read 0.44% on VDD and 0.52% on VSS. In
shift, sign-off's ir check read 0.077% on VDD and 0.076% on VSS at the
partition (28.83 mW) and 1.10% on VDD and 0.91% on VSS at the pool
(250.9 mW), both passes. All nine bad-input cases were caught.

Layout of 547edbc, with clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the scripts at 547edbc on the clock-gated layouts:
the partition of d1e70cc's flow and the pool of 547edbc's flow, each with
its ECO round, on sign-off's extraction from each level's whole run
(``runs/gating_547edbc.rst``). Flat timing misses hold in ``shift`` at FF;
every other check passes.

Flat timing, in ps:

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  ======  =========  =========  ========  ========
func     slow    19.7       0          19.4      0
func     fast    219.6      0          10.0      0
shift    slow    146.3      0          7.0       0
shift    fast    248.0      0          -13.7     -13.7
capture  slow    20.2       0          19.4      0
capture  fast    219.8      0          10.0      0
=======  ======  =========  =========  ========  ========

The miss is ``scan_out[31]``, which the ring sequencer drives at the end of
the ring domain's chain. The sequencer stays on the unpadded ring root and is
clocked at 231.5 ps at FF in ``shift``, while the port's reference register
here is clocked at 331.3 ps. With the ring clock cells moved north to the
ring node's registers (``flow/emt_pool/clock_roots.tcl``), the sequencer
now stands near the port, and its path to the pin is 80 ps long. Sign-off's
own run of the pool, whose port reference is another register of the pool
(``u_cfg_master.rdata_q[4]``), passes the same path. The ECO round then
repaired only what sign-off reported, so the miss stayed open on that
layout.
The release 1.0 figure, 1.3 ps at ``ring_in_data[20]``, came from the ring
domain's registers lying late in ``shift``. They now meet the top's
registers there. ``scan_out[31]`` is the only endpoint below zero (the
total equals the worst), so the ring inputs keep a positive hold, but their
own figure was not read.

Clock tree, in ps:

=======  ==========  ======  =========  =====  =====  ==========  ======
Mode     Clock       Corner  Insertion  Limit  Skew   Controller  Result
=======  ==========  ======  =========  =====  =====  ==========  ======
func     clk         slow    502.5      600    88.3   41.8        pass
func     clk         fast    307.0      600    67.1   23.3        pass
func     ring_clk    slow    326.5      none   3.5    166.6       pass
func     ring_clk    fast    204.7      none   2.4    113.3       pass
shift    shift_clk0  slow    608.4      700    69.8   450.6       pass
shift    shift_clk0  fast    374.7      700    66.7   266.5       pass
shift    shift_clk1  slow    553.1      700    54.2               pass
shift    shift_clk1  fast    333.2      700    33.2               pass
shift    shift_clk2  slow    562.8      700    64.2               pass
shift    shift_clk2  fast    334.3      700    35.7               pass
shift    shift_clk3  slow    538.0      700    54.4               pass
shift    shift_clk3  fast    335.9      700    32.3               pass
shift    clk         slow    421.8      600    0      41.8        pass
shift    clk         fast    255.1      600    0      23.3        pass
=======  ==========  ======  =========  =====  =====  ==========  ======

``capture`` gives the figures of ``func``. At SS the earliest sink of
``clk`` is a register file's write clock behind its gate (414.3 ps) and the
latest a partition's staging register behind its gate. The ring sequencer
now reaches 450.6 ps on ``shift_clk0`` at SS, behind the padded trunk.

The select flight passes at both corners, the ring side settling at F+3.86
at SS with 1,363.5 ps left before the ``ring_clk`` rule of F+6.

Cell mix, with each level's cells split by kind:

==========  =======  =====  ============  =========  ======  ======  =========  =====
Level       Cells    SLVT   Hold buffers  Hold area  Logic   Flops   Repeaters  Clock
==========  =======  =====  ============  =========  ======  ======  =========  =====
emt_part    18,889   1.8%   2,434         5.96%      9,139   5,236   1,808      272
emt_pool    50,814   14.8%  2,911         3.34%      28,610  9,414   9,494      385
Pool        201,926
==========  =======  =====  ============  =========  ======  ======  =========  =====

The scan shift passed, with 224 of 224 chains intact at lengths of 159 to
298 and all 715 output changes at their group's shift edges, and so did the
four-state run. The pool IR solve read 0.43% on VDD and 0.52% on VSS,
against 1.19% and 1.43% in release 1.0. In shift, sign-off's ir check read
0.08% on VDD and on VSS at the partition (28.9 mW) and 1.15% on VDD and
0.95% on VSS at the pool (260.5 mW), both passes. The pool's shift run still
counted each partition at release 1.0's 30.01 mW in shift; its
configuration now gives the gated partition's 28.89 mW, which was not run.

Layout of 72063f6
~~~~~~~~~~~~~~~~~

These figures come from the scripts at 164cf10, and for flat timing, clock
tree and select flight again at a22892b with the same figures, on the final
views of the pool of 72063f6's flow with its ECO round, on the partition of
b4dcf91. The extraction of each level is sign-off's, from its whole run
(``runs/pool_signoff_da5fb80.rst``). Every check passes. The clean ``make
signoff`` at e506f88 rebuilt both layouts byte for byte, and its own checks
gave the same figures, but for the pool IR case, which read 2.72% and 2.62%
there (``runs/signoff_e506f88.rst``).

Flat timing, in ps:

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  ======  =========  =========  ========  ========
func     slow    18.2       0          23.5      0
func     fast    244.1      0          10.0      0
shift    slow    100.3      0          23.5      0
shift    fast    247.5      0          1.3       0
capture  slow    18.2       0          23.5      0
capture  fast    246.1      0          10.0      0
=======  ======  =========  =========  ========  ========

The least hold is ``ring_in_data[20]`` into the ring node's input register
``u_ring_node.in_data_q[20]`` in shift at FF, a port input whose reference
the check takes from the pool's registers.

Clock tree, in ps:

=======  ==========  ======  =========  =====  =====  ==========  ======
Mode     Clock       Corner  Insertion  Limit  Skew   Controller  Result
=======  ==========  ======  =========  =====  =====  ==========  ======
func     clk         slow    498.7      600    75.6   40.8        pass
func     clk         fast    314.6      600    66.4   23.4        pass
func     ring_clk    slow    278.6      none   3.5    29.3        pass
func     ring_clk    fast    167.9      none   3.4    17.6        pass
shift    shift_clk0  slow    637.6      700    91.0   388.4       pass
shift    shift_clk0  fast    391.6      700    76.2   241.3       pass
shift    shift_clk1  slow    556.1      700    57.8               pass
shift    shift_clk1  fast    342.7      700    35.9               pass
shift    shift_clk2  slow    554.2      700    57.1               pass
shift    shift_clk2  fast    341.5      700    35.5               pass
shift    shift_clk3  slow    542.1      700    56.9               pass
shift    shift_clk3  fast    342.0      700    34.2               pass
shift    clk         slow    444.5      600    0      40.8        pass
shift    clk         fast    266.4      600    0      23.4        pass
=======  ==========  ======  =========  =====  =====  ==========  ======

``capture`` gives the figures of ``func``. At SS the earliest sink of
``clk`` is a partition's SRAM clock pin (423.1 ps) and the latest a
partition register. At FF the earliest is the top register file's write
clock (248.3 ps).

Select flight in ``capture``, in ps after the falling edge at F+3.5, with
the rise of ``clk`` at F+4 at the same mux or gate:

================  =======  =======  =======  =======  =======  =======
Switch point      Select   ``clk``  Margin   Select   ``clk``  Margin
                  SS       SS       SS       FF       FF       FF
================  =======  =======  =======  =======  =======  =======
``u_shift_mux0``  268.8    460.1    191.3    123.1    457.6    334.5
``u_group_mux1``  263.2    513.7    250.5    120.7    490.1    369.4
``u_group_mux2``  265.7    513.7    248.0    121.9    490.1    368.3
``u_group_mux3``  265.8    513.6    247.7    121.7    490.0    368.3
``u_core_gate``   206.4    487.8    281.5    97.0     474.3    377.3
``u_ring_mux``    477.3    658.8    181.5    282.3    590.9    308.6
``u_ring_gate``   431.4    658.8    227.4    249.6    590.9    341.3
================  =======  =======  =======  =======  =======  =======

The select's gates with ``test_mode`` now stand beside the ``clk`` pin with
the flop and the muxes, and the ring mux's select and the ring gate's test
enable reach the south edge over chains of six BUFx16f
(``flow/emt_pool/clock_roots.tcl``). The ring side settles at F+4.03 at SS,
and the ``ring_clk`` rule of F+6 leaves 1,363.5 ps after its margin.

Cell mix, with each level's cells split by kind:

==========  =======  =====  ============  =========  ======  ======  =========  =====
Level       Cells    SLVT   Hold buffers  Hold area  Logic   Flops   Repeaters  Clock
==========  =======  =====  ============  =========  ======  ======  =========  =====
emt_part    21,943   1.2%   905           2.31%      13,410  5,236   2,217      175
emt_pool    53,384   21.9%  3,046         3.31%      28,243  9,414   12,156     525
Pool        228,928
==========  =======  =====  ============  =========  ======  ======  =========  =====

The pool's hold buffers include the ECO round's 219 steps at 54 endpoints.
The pool holds 54 macros. The scan shift passed, with 224 of 224 chains
intact at lengths of 159 to 298 and all 738 output changes at their group's
shift edges, and so did the four-state run. The pool IR solve read 1.19% on
VDD and 1.43% on VSS, and its bad-input case 2.72% and 2.62%. In shift,
sign-off's ir check read 1.11% on VDD and 0.86% on VSS at the pool (263.4 mW)
and 0.080% and 0.079% at the partition (30.0 mW), both passes.

Layout of 0dd4569, before the select fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from ``check-clock-tree`` and ``check-ring-select`` at
d7ccfd8 on the pool of 92be879's flow with its ECO round (build of 0dd4569)
and the partition's final layout of the same build. The pool's extraction is
sign-off's from its timing run of that layout (``pool-eco-check``), taken
after the extraction had finished and before that run's report was written,
and the partition's is from its whole sign-off run, which passed. SS and FF
are one set of RC rules in sign-off, so the corners differ in their Liberty
only.

Clock tree, in ps:

=======  ==========  ======  =========  =====  ===========  ==========  ======
Mode     Clock       Corner  Insertion  Limit  Skew         Controller  Result
=======  ==========  ======  =========  =====  ===========  ==========  ======
func     clk         slow    496.5      600    72.6         42.0        pass
func     clk         fast    313.1      600    65.5         24.0        pass
func     ring_clk    slow    281.2      none   2.5          29.7        pass
func     ring_clk    fast    170.1      none   4.1          17.8        pass
shift    shift_clk0  slow    647.6      700    97.9         396.2       pass
shift    shift_clk0  fast    399.2      700    82.6         246.9       pass
shift    shift_clk1  slow    557.7      700    55.3                     pass
shift    shift_clk1  fast    342.4      700    34.5                     pass
shift    shift_clk2  slow    556.2      700    58.2                     pass
shift    shift_clk2  fast    342.4      700    36.5                     pass
shift    shift_clk3  slow    543.3      700    56.1                     pass
shift    shift_clk3  fast    342.6      700    33.5                     pass
shift    clk         slow    443.1      600    0            42.0        pass
shift    clk         fast    264.9      600    0            24.0        pass
capture  clk         slow    496.5      600    72.6         42.0        pass
capture  clk         fast    313.1      600    65.5         24.0        pass
capture  ring_clk    slow    281.2      none   2.5          29.7        pass
capture  ring_clk    fast    170.1      none   4.1          17.8        pass
=======  ==========  ======  =========  =====  ===========  ==========  ======

Controller is the latest of the controller's registers outside the skew:
``phase_q[1]`` on ``clk``, ``ring_sequence_q[0]`` on ``ring_clk`` and, in
shift, on shift_clk0. In shift ``clk`` reaches only ``scan_enable_out_q``.
Every limit is met at both corners, so the check passes. At SS the earliest
sink of ``clk`` is a partition's SRAM clock pin (424.0 ps). At FF it is the
write clock of the top's register file ``u_port0.u_key_high`` (247.7 ps),
since the top's cell-padded root speeds up more than the trunks, as row 23
of doc/design_review.rst expected, but the skew still shrinks from 72.6 to
65.5 ps.

Select flight in ``capture``, in ps after the falling edge at F+3.5, with
the rise of ``clk`` at F+4 at the same mux or gate (all under
``u_clock_ctrl``):

================  =======  =======  =======  =======  =======  =======
Switch point      Select   ``clk``  Margin   Select   ``clk``  Margin
                  SS       SS       SS       FF       FF       FF
================  =======  =======  =======  =======  =======  =======
``u_shift_mux0``  677.9    460.5    -217.4   353.6    457.7    104.1
``u_group_mux1``  674.2    513.1    -161.1   351.6    489.5    137.9
``u_group_mux2``  679.1    513.1    -166.0   354.5    489.6    135.0
``u_group_mux3``  677.0    512.9    -164.1   353.2    489.3    136.2
``u_core_gate``   627.6    487.8    -139.8   324.4    474.1    149.7
``u_ring_mux``    838.8    663.6    -175.2   448.7    594.0    145.3
``u_ring_gate``   829.3    663.6    -165.7   434.7    594.0    159.3
================  =======  =======  =======  =======  =======  =======

The ring mux and gate settle at 838.8 ps at SS and 448.7 ps at FF, so the
earliest safe ``ring_clk`` rise is F+4.42, and F+6 leaves 1,363.5 ps after
its margin (``RING capture slow flight 838.8 earliest F+4.42 rule F+6
margin 909 left 1363.5 pass``). The rule is met at both corners.

The check failed all the same, because at SS every select arrived 140 to
217 ps after ``clk``'s rise at F+4 has reached its mux or gate. Until its
select falls, each group mux passes its idle shift source, so the first
capture pulse reaches every group up to 217 ps late and as much shorter, and
the at-speed pair F+4 to F+5 loses that time from its 909 ps. The path runs
from the flop (at 1.8, 443.9 um, beside the muxes) through two buffers to
the AND with ``test_mode`` (``_44500_``, a NOR2x1 at 45.9, 297.5 um, 146 um
to the south), and from there back to the muxes and on to the ring mux at
the south edge (40.0, 4.6 um) through three more buffers. Each stage takes
77 to 131 ps at SS:

======================  ============  ===========
Driver                  Cell          Arrival, SS
======================  ============  ===========
``shift_select_q``/QN   DFFLQNx2      191.6
``rebuffer14512``       BUFx3         282.0
``rebuffer14513``       BUFx2         412.8
``_44500_``             NOR2x1        515.5
``rebuffer14476``       BUFx5         617.6
``rebuffer14477``       BUFx3         723.1
``rebuffer14478``       BUFx5         800.0
``u_ring_mux`` B2                     838.8
======================  ============  ===========

The positions are read from the pool's DEF. Because case analysis hides the
path in every mode, neither placement nor repair saw it, and nothing kept
it under half a ``clk`` cycle. 72063f6 moved the gates and buffered the
south branches, as above. At FF every select is 104 to 159 ps early.

Earlier views
~~~~~~~~~~~~~

The figures below come from the scripts at 264c65c on the final views of
both levels: the partition of ``runs/part_signoff_92fbc61.rst`` and the pool
of 4df28be after its ECO round (bf156e2), each with sign-off's own
extraction from its whole run (``runs/pool_clock_4df28be.rst``).

Flat timing, in ps:

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  ======  =========  =========  ========  ========
func     slow    12.1       0          20.5      0
func     fast    212.7      0          5.9       0
shift    slow    218.7      0          20.5      0
shift    fast    294.0      0          -1.6      -2.4
capture  slow    12.2       0          20.5      0
capture  fast    213.0      0          5.9       0
=======  ======  =========  =========  ========  ========

The one miss is ``u_clock_ctrl.tail_q[0]`` into the falling-edge
``shift_select_q``, both on the divider's root, which sign-off times at
better than +6.3 ps in the same mode and corner. The cause of the 8 ps
between the two runs on a path inside the pool has not been found.

Clock tree, slow corner only, in ps:

=====================  ==========  =========  =====  =====  =======
Clock, mode            Insertion   Limit      Skew   Limit  Result
=====================  ==========  =========  =====  =====  =======
clk (func, capture)    569.5       600        133.6  100    fail
ring_clk               283.2       none       1.9    100    pass
shift_clk0             717.7       700        107.1  100    fail
shift_clk1 to 3        666.0 to    700        112.9  100    fail
                       674.7                  to
                                              117.4
=====================  ==========  =========  =====  =====  =======

Every clock's earliest sink is a partition's SRAM clock pin (435.9 ps for
``clk``), which the partition taps ahead of its registers, and its latest a
partition register. The controller's latest register is ``shift_select_q``
at 100.3 ps. On the layout of 73ea808, whose controller root drives the
divider without a tree, the router's extraction gives ``shift_clk0`` 659.4 ps
and the other limits as above.

Cell mix:

==========  =======  =====  ============  =========  ======
Level       Cells    SLVT   Hold buffers  Hold area  Macros
==========  =======  =====  ============  =========  ======
emt_part    22,147   0.3%   1,006         2.44%      6
emt_pool    52,480   20.1%  1,947         2.21%      6
Pool        229,656                                  54
==========  =======  =====  ============  =========  ======

The scan shift passed: 224 of 224 chains intact at lengths of 159 to 299,
and all 633 output changes at their group's shift edges. The four-state run
passed. The pool IR solve read 1.20% on VDD and 1.44% on VSS. Every bad-input
case was caught on these views, the pool IR case at 2.75% and 2.64%.

Open
----

* Every own check passes on the layouts of ebb193f's flow. Flat timing
  missed hold by 13.7 ps at ``scan_out[31]`` on the layouts of 547edbc, the
  select flight missed by up to 217 ps on the layout of 0dd4569, flat timing
  missed hold by 1.6 ps on that of 4df28be, and the clock tree missed its
  skew limit there, as above.
* Flat timing keeps 5.9 ps of hold in shift at FF at a lookup tag input,
  against the 10 ps to which the pool's ECO round repairs sign-off's hold.
* The pool holds 199,931 cells against the plan's 176,000, because the top's
  own logic is 51,091 cells after routing where 20,000 were expected.
* The four-state netlist run judges control outputs only. At its end 34,808
  of the 51,311 flops of the final netlists are still unknown, all data
  registers without reset (queue, in-flight, staging and response
  registers), and the data outputs named in its note line. Started with
  one-edge resets that do not overlap, against the power-up rule of
  doc/interface.rst ("Resets"), the netlist run fails.
