Integrating the pool
====================

The switch carries 64 copies of ``emt_pool``, the Jubail-EMT exact-match
lookup pool. Each copy is one hard block that holds the top's own logic, six
register files and eight placed copies of the hardened partition
``emt_part``, 54 memory macros in all. The chip connects to it two lookup
ports, two result ports, the register ring, two clocks, two resets, the test
controls and the supply. Everything below can be used with the hand-off
directory alone, which ``make handoff`` writes to ``build/handoff`` with
these notes in it as ``INTEGRATION.rst``. Paths such as ``doc/spec.rst``,
``constraints/...`` or ``runs/...`` name files of the design's repository
at the commit that ``MANIFEST.tsv`` gives; they hold the derivations, and
nothing here needs them.

Each figure comes from the clean ``make signoff`` at e506f88
(``runs/signoff_e506f88.rst``) unless another record is named. The final
netlists of that run have SHA-256 sums that begin ``b1f4dfedd5b8``
(``emt_part.v``) and ``7f8efaaa9259`` (``emt_pool.v``). Where
``MANIFEST.tsv`` gives the same sums, the figures are those of the layouts
in the hand-off.

The partition passed sign-off. The pool passed every check of sign-off but
``ir``, which stays open on a limitation of the tool (see `Power`_ and
`Open items`_), so the pool is not signed off.

Hand-off views
--------------

=====================================  ==================================================
File (under ``build/handoff``)         Contents
=====================================  ==================================================
``emt_pool/emt_pool.lef``              Outline, signal pins, supply pins on M9, blockages
``emt_pool/emt_pool_slow.lib``,        Timing views at SS (0.63 V, 100 C), TT (0.70 V,
``_typical.lib``, ``_fast.lib``        25 C) and FF (0.77 V, 0 C), as their headers state
``emt_pool/emt_pool.v``                Routed netlist, with ``u_part0`` to ``u_part7``
                                       as instances of ``emt_part``
``emt_pool/emt_pool.gds``              Layout, merged with the partition's layout
``emt_pool/emt_pool_*.spef``           Parasitics, one file per corner name
``emt_pool/emt_pool_func.sdc``,        Each mode's constraints, written out on the final
``_shift.sdc``, ``_capture.sdc``       layout
``emt_pool/emt_pool_pins.txt``         Pin order, with side, layer, position, direction
                                       and interface of every pin
``emt_pool/ir/``                       Sign-off's IR logs and voltage maps per rail in
                                       ``func`` and ``shift``, with a summary
``emt_part/``                          The same views of the partition, without a pin
                                       order, for timing the pool flat
``MANIFEST.tsv``                       Size, SHA-256, source and run of every file, and
                                       the commit
``INTEGRATION.rst``                    These notes
=====================================  ==================================================

The manifest's script fails on a view that differs from or predates the
final layout, and on an IR report made on another layout (``doc/checks.rst``,
"Hand-off").

Outline and pins
----------------

The outline is 290.034 x 889.920 um (``SIZE`` in ``emt_pool.lef``, class
``BLOCK``, origin at the south-west corner). Inside, the top's logic is a
strip along the west edge and the partitions stand in a column east of it,
``u_part0`` at the south (``doc/spec.rst``, "Floorplan"). Each partition is
224.64 x 100.44 um (``emt_part.lef``). The pool's LEF blocks every layer
from M1 to M9 over the whole outline, so the chip can route nothing across a
pool. No ``SYMMETRY`` is declared, and the repository does
not say whether a pool may be placed mirrored.

Signal pins are 0.084 x 0.024 um shapes at the edge of the die, on M4 on the
west and east edges and on M5 on the south edge, at a pitch of 0.096 um or
more. The north edge has no pins. Positions are the pin centres of
``emt_pool_pins.txt``, in um.

=======  =====  ==========================================  =====  =====================
Edge     Layer  Pins                                        Count  Span
=======  =====  ==========================================  =====  =====================
west     M4     ``clk``                                     1      y 443.052
west     M4     ``rst_n``, ``scan_en``, ``test_mode``       3      y 295.500 to 383.244
west     M4     ``lkp0_*``, ``res0_*``                      139    y 295.020 to 589.548
west     M4     ``lkp1_*``, ``res1_*``                      139    y 295.212 to 467.052
west     M4     ``scan_in``, ``scan_out``                   64     y 295.692 to 594.924
south    M5     ``ring_clk``                                1      x 40.044
south    M5     ``ring_rst_n``                              1      x 44.076
south    M5     ``ring_in_*``, ``ring_out_*``               66     x 43.116 to 50.508
east     M4     ``pscan_in``, ``pscan_out``                 384    y 9.228 to 877.452
=======  =====  ==========================================  =====  =====================

The ports themselves are specified in ``doc/interface.rst``. The east pins
sit beside the partition whose chains they carry, 48 each. Partition ``P``
has bits ``24*P`` to ``24*P+23`` of both buses and belongs to stagger group
``P/2`` (``doc/clocking.rst``, "Scan groups"). The LEF declares ``clk`` and
``ring_clk`` as ``USE SIGNAL``, so the chip's clock tree must be told that
they are clock sinks.

Clocks
------

============  ===================  =========  ===========================
Clock         Source               Period     Modes
============  ===================  =========  ===========================
``clk``       pin ``clk``          909 ps     every mode
``ring_clk``  pin ``ring_clk``     5000 ps    every mode
shift_clk0-3  ``clk`` divided by   7272 ps    ``shift``
              8 inside the pool
============  ===================  =========  ===========================

The pool makes its shift clocks and its capture pulses from ``clk``, so the
chip runs ``clk`` at 909 ps in every mode. ``ring_clk`` is asynchronous to
``clk``. In ``shift`` the ring domain runs on shift_clk0, ``ring_clk``
reaches no register, and the tester holds it low (see `Test mode`_).

``make check-clock-tree`` measured insertion delay and skew from each clock
pin on the flat design with sign-off's own extraction. The run at e506f88
read the figures of ``doc/checks.rst`` ("Last figures"), given here in ps.
Controller is the latest of the clock controller's registers, which the skew
leaves out (see below).

==========  ===============  ======  =====  ======  =====  ==========  =====
Clock       Mode             Latest  Skew   Latest  Skew   Controller  Limit
                             SS      SS     FF      FF     SS
==========  ===============  ======  =====  ======  =====  ==========  =====
clk         func, capture    498.7   75.6   314.6   66.4   40.8        600
ring_clk    func, capture    278.6   3.5    167.9   3.4    29.3        none
shift_clk0  shift            637.6   91.0   391.6   76.2   388.4       700
shift_clk1  shift            556.1   57.8   342.7   35.9               700
shift_clk2  shift            554.2   57.1   341.5   35.5               700
shift_clk3  shift            542.1   56.9   342.0   34.2               700
==========  ===============  ======  =====  ======  =====  ==========  =====

The skew limit is 100 ps on every clock. The earliest sink of ``clk`` is a
partition's SRAM clock pin at 423.1 ps at SS, and the top's register file
write clock at 248.3 ps at FF. In ``shift``, ``clk`` reaches only the
register that drives the internal scan enable, at 444.5 ps at SS.

The clock controller's 18 registers (the divider, the mux selects,
``scan_request_q`` and the ring sequencer) sit on unpadded roots beside the
clock pins, about 41 ps from ``clk`` at SS. They exchange data only among
themselves, with the clock gates and with the end of the ring domain's chain.
The check counts them against the insertion limit but not the skew, and
``signoff/pending`` lists this. Sign-off's own ``clock_skew_ns`` for the
pool, which spans them, reads 395.3 ps and is under no limit.

The insertion limits of 600 ps and 700 ps are there so that the pool's
registers line up with those of the neighbouring pipelines. The
port budgets below count from the pool's registers, not from its pins, so the
chip's tree must bring the pipelines' registers to about the same arrival.

Port budgets
------------

Every budget counts from the mean clock arrival at the pool's own registers.
Each hand-off SDC carries it as ``-reference_pin`` on one register's clock
pin. Uncertainty is 27 ps for setup and 8 ps for hold on every clock. OCV is
5% on cells and nets, and 10% on the memory macros. The figures come from
``doc/constraints.rst`` and ``constraints/emt_pool/ports.tcl``.

===================================  ===============  ===========  ============  ============
Ports                                Modes            Clock        Input (ps)    Output (ps)
===================================  ===============  ===========  ============  ============
``lkp0_*``, ``lkp1_*``               func, capture    clk          0 to 410      0 to 410
``res0_*``, ``res1_*``               func, capture    clk                        0 to 410
``ring_in_*``, ``ring_out_*``        func, capture    ring_clk     0 to 2500     0 to 2500
Scan ports, all                      func, capture    clk          0 to 200      0 to 200
Lookup, result and ring ports        shift            shift_clk0   as above      as above
Scan ports of group G                shift            shift_clkG   1818 to 3636  0 to 3636
===================================  ===============  ===========  ============  ============

The top's 32 scan chains belong to group 0. ``rst_n`` and ``ring_rst_n`` have
no budget. In ``func`` each is bounded by ``set_max_delay 909``, with hold
cut, because it reaches only the first stage of a synchronizer
(``constraints/emt_pool/resets.tcl``). ``test_mode`` and ``scan_en`` are held
by case analysis in every mode and must be static within a mode.

The constraints assume the following drivers and loads
(``constraints/emt_pool/ports.tcl`` and ``resets.tcl``). Nothing else about
the chip's drive, such as a transition limit at the pins, is given.

==================================================  ======================  =====
Ports                                               Driving cell            Load
==================================================  ======================  =====
``clk``, ``ring_clk``                               ``BUFx4_ASAP7_75t_R``
``lkp0_*`` and ``lkp1_*`` inputs, ``ring_in_*``,    ``BUFx2_ASAP7_75t_R``
``scan_in``, ``pscan_in``
``rst_n``, ``ring_rst_n`` (``func`` only)           ``BUFx2_ASAP7_75t_R``
``test_mode``, ``scan_en``                          none
Every output                                                                4 fF
==================================================  ======================  =====

Resets
------

Each clock domain has its own active-low reset, and each can be asserted
alone (``doc/interface.rst``, "Resets").

``rst_n`` is sampled on ``clk`` by a two-flop synchronizer, and a low level
on one rising edge is enough. ``lkpN_ready`` and ``resN_valid`` are 0 from
the fourth rising edge after the one that first samples ``rst_n`` low, and
every lookup not presented by then is cleared without a result.
``lkpN_ready`` is 1 again from the 14th rising edge after the one that first
samples ``rst_n`` high. A core reset clears the queues, counters, command
state and BIST results. SRAM contents are kept, except a slot or entry write
in progress.

``ring_rst_n`` is synchronized on ``ring_clk`` the same way and resets only
the ring node and its half of the crossing, so lookups continue. A word
sampled at the first ``ring_clk`` edge with ``ring_rst_n`` low is still
passed on. Words sampled from the next edge on, until the synchronized
release reaches the node, are lost, and ``ring_out_valid`` is 0 after the
edge that follows. A request whose header arrived before the first low
sample may still be carried out, without a response.

A ring access that meets a core reset ends with status 1 (core in reset) and
changes nothing after the reset, and software repeats it. Such an answer can
still come a few ``ring_clk`` cycles after ``lkpN_ready`` has risen: up to
six after a one-edge reset at the rated clocks, and up to twelve after a
second reset that meets the first one's end (``doc/interface.rst``,
"Crossing to the core"). At power-up both resets must be low together for
at least three ``ring_clk`` cycles (15 ns at the rated clocks). That leaves
every register of the crossing known, in a four-state gate-level simulation
too, although they have no reset value.
The crossing's rules for a core reset that meets a ring reset assume a
``ring_clk`` period of at least four ``clk`` periods (5.5 at the rated
clocks). The clock controller has no reset. It clears on every
``clk`` edge at which ``test_mode`` is 0. In ``shift`` and ``capture`` both
resets bypass their synchronizers and drive the reset nets straight from the
pins, so the tester holds them high through a test. After ``test_mode``
returns to 0, both resets must be applied before functional use.

Test mode
---------

The chip raises ``test_mode`` after at least one ``clk`` edge with it low, and
while ``scan_en`` is low. ``scan_en`` is sampled on ``clk``. Edge S is the
first at which it is sampled high. Each round shifts every chain once, and
group G shifts two ``clk`` cycles after group G-1
(``doc/clocking.rst``, "Shift" and "Capture").

==================  ==============================================================
``clk`` edge        Event
==================  ==============================================================
before S            ``ring_clk`` held low, first bit of every chain applied
S                   ``scan_en`` sampled high
S+4+2G+8r           shift_clkG rises in round r, scan inputs captured
S+8+2G+8r           shift_clkG falls, the tester drives inputs and strobes outputs
S+8n-5 to S+8n+2    first low sample of ``scan_en`` after n rounds
F = S+8n+6          shift_clk3 falls for the last time
F+1                 internal scan enable falls
F+4, F+5            capture pulses of ``clk``, as ``core_sequence_q`` allows
F+6                 earliest rise of ``ring_clk``, and ``scan_en`` may be sampled
                    high again
==================  ==============================================================

Each capture gate passes at most two pulses, as its two-flop sequencer
(loaded through the chains) allows. The ring domain's gate passes the first
and second rising edges of ``ring_clk`` after the switch, as
``ring_sequence_q`` allows. The tester must not raise ``ring_clk`` before
edge F+6, and may pulse it only until ``scan_en`` rises again. The rule
covers the flight of the shift select to the ring mux at the south edge
(``doc/clocking.rst``, "Ring clock in test mode"). On the final layout the
ring mux and gate settle at F+4.03 at SS (``check-ring-select``). For n = 3
the capture pulses come at S+34 and S+35, and ``ring_clk`` may rise from
S+36.

The scan shift simulation on the final netlists passed through all 224
chains (32 of the top, 24 in each partition), of 159 to 298 flops each,
with every output changing at its group's edges, both with ``scan_en``
first sampled low at S+8n-5 and at S+8n+2. One edge outside that window at
either end, it fails (``check-scan-shift``, ``doc/checks.rst``). The switch into shift at S+1.5 was
not judged by any check (``doc/checks.rst``, "Select flight").

Register ring
-------------

The pools of the switch form one daisy chain, ``ring_out`` of one pool
feeding ``ring_in`` of the next. A frame is a header and a data word on two
consecutive ``ring_clk`` cycles. A pool forwards a request whose ``hops``
field is above 0 with ``hops`` reduced by one, and takes one whose ``hops`` is
0. The field has 6 bits, so one chain can address 64 pools. Every pool
returns the same ``ID``, so a pool is known only by its place in the chain.
A response is forwarded like any other frame, so it reaches the ring master
through the rest of the chain. How the master closes the chain is not given.

Each pool forwards a word exactly two ``ring_clk`` cycles after it arrives.
It sends its response after two consecutive idle input cycles. The master
must therefore keep at most one request outstanding for each pool and leave
at least two idle cycles after each of its frames. A pool in ring reset
drops every frame that reaches it, so it cuts the chain for the pools behind
it until its reset ends. The full rules are in
``doc/interface.rst``, "Register ring".

BIST
----

BIST runs March C- on all 54 memories. It is started and read over the ring
(``doc/interface.rst``, "Register map" and "Commands").

===========  ===================  ====  =============================================
Address      Name                 Type  Use for BIST
===========  ===================  ====  =============================================
``0x0001``   ``CONTROL``          W     bit 0 starts BIST
``0x0002``   ``STATUS``           R     bit 0 command busy, bit 1 BIST done, bit 2
                                        BIST fail in any memory, bit 5 lookup ports
                                        open
``0x0003``   ``BIST_FAIL``        R     bits 5:0 fail of each top register file
``0x0004``   ``BIST_INJECT``      RW    bits 5:0 force a fail of each register file
``0x8811``   ``PSTATUS``          R     partition P at ``0x8811 + P * 0x1000``: bits
                                        7:2 fail of memories 0 to 5
``0x8812``   ``PBIST_INJECT``     RW    partition P at ``0x8812 + P * 0x1000``
===========  ===================  ====  =============================================

Writing ``CONTROL`` bit 0 closes both lookup ports. The pool waits until
every accepted lookup has its result, starts the engines of the top and of
every partition, and clears ``STATUS`` bit 0 with the done and fail bits set
once all are done. Software polls ``STATUS``, and a ``CONTROL`` write
while a command is busy is ignored. Partition registers answer with status 2
(busy) while the command runs. Every memory holds zeros afterwards, so the
tables are empty. The running time of BIST is not given.

Power
-----

Power comes from VDD and VSS bumps at 50 um pitch over the whole pool. The
pool's own grid uses M1, M2 and M5 to M9, and its supply pins are M9 straps
1.6 um wide, each rail every 25 um, across the full height
(``flow/emt_pool/pdn.tcl``, ``emt_pool.lef``). M8 and M9 therefore carry the
pool's grid and are not left free over it. The chip's bumps land on these
straps. Where the IR solve places the bumps on them is not given.

Below M9 the pool has M8 straps every 8 um, M7 every 5.4 um, which drop onto
the partitions' M6 supply pins, M6 every 5.4 um, M5 every 2.7 um and rails on
M1 and M2. The partition keeps its grid at or below M6
(``flow/emt_part/pdn.tcl``).

The specification limits static drop to 3% per rail at 1.25 times the power of
the sustained random-lookup workload. Drop scales with current, so this is
2.4% at the workload's own power, which is where sign-off measures it. The
drops of the two levels add, so ``doc/spec.rst`` ("Power") gives the pool
1.8%, from the bumps to the partitions' supply pins, and the partition 0.6%,
from its pins to its cells. The same split holds in shift, with every chain
toggling at 50%. The drop in the package and the bumps themselves lies
outside this budget and is not given.

=========  =====  ========  ======  ======  ==================================
Level      Mode   Power     VDD     VSS     Measured by
=========  =====  ========  ======  ======  ==================================
partition  func   53.59 mW  0.41%   0.32%   sign-off's whole run
partition  shift  30.0 mW   0.080%  0.079%  ``check-shift-ir``
pool       func   496.1 mW  1.19%   1.43%   ``check-pool-ir`` (own solve)
pool       func   496.1 mW  1.97%   1.53%   sign-off's ``ir`` check (open)
pool       shift  263.4 mW  1.11%   0.86%   ``check-shift-ir``
=========  =====  ========  ======  ======  ==================================

The pool's power includes its partitions and its macros. The IR runs add the
specification's 4.0 mW for each 256x128 SRAM and 1.5 mW for each register
file, and the pool's runs count each partition at its own run's power. The
reports give the drop against the 0.70 V supply of the typical corner
(``ir/emt_pool_func_VDD.log``). Sign-off's ``ir`` check puts each partition's
whole current (53.47 mW, 76 mA) at one point of its M6 supply pins, so it
reads 1.97% on VDD inside a pin shape of ``u_part3``. The partition in fact
draws its current over its whole area through its own grid. ``make
check-pool-ir`` spreads that current over the pins and stands in for it
(``doc/checks.rst``, "Pool IR drop"). Added worst point to worst point, the
two levels come to 1.60% on VDD and 1.75% on VSS in ``func`` on the own
solve, against 2.4%. The sign-off VSS figure comes from the hand-off's
``ir/emt_pool_ir_summary.txt``. The Liberty views carry no power data.

Limits of the views
-------------------

* The SRAMs (``fakeram_256x128``) and register files
  (``fakeregfile_64x64``) have typical timing views only (0.7 V, 25 C).
  Sign-off derates them by 10% at SS and FF, so every figure on a path that
  crosses them is an estimate. They are the kit's abstract memories, and the
  layout merge is allowed to find no layout for them (``GDS_ALLOW_EMPTY`` in
  ``flow/emt_pool/config.mk``).
* ``flow/write_abstract.tcl`` writes each corner's Liberty view in a session
  of its own, from the final database with its parasitics and propagated
  clocks, and sets the clocks' source latency to 0. The pool's views are
  written with ``constraints/emt_pool/flow.sdc``, the functional file, so
  they hold arcs on ``clk`` and ``ring_clk`` only: setup and hold, clock to
  output, minimum period and pulse width, and the clock-tree path. Shift and
  capture must be timed on the netlist with its SPEF and the mode's SDC.
  No timing was signed off at the typical corner. Written once without the
  port drivers, on the build of e506f88, the pool's fast and slow views came
  out line for line the same, so the drivers of ``flow.sdc`` do not enter
  the pool's views.
* The early clock-tree arc on ``clk`` reaches the clock controller's
  registers beside the pin, so it is far earlier than any port register. The
  table in `Clocks`_ gives the port registers' spread.
* The three SPEF files of a level are one extraction of the layout flow,
  copied under each corner's name (``mk/flow.mk``). Sign-off's figures here
  come from sign-off's own extraction, which is not in the hand-off.
  ``doc/checks.rst`` ("Flat timing") shows how to time the pool flat, with
  the partition's SPEF read once for each copy.
* The partition's views are written from ``constraints/emt_part/view.sdc``,
  which has no driving cells, because a driver on ``clk`` would give the top
  about 25 ps of false hold margin.
* The kit's ``ICGx1_ASAP7_75t_R`` passes no rising edge in OpenSTA while its
  ``SE`` or ``ENA`` is held at 1. Sign-off mends the cell's Liberty for its
  own runs, and a chip-level session that times the netlist needs the same
  (``doc/constraints.rst``, "Views and flow files").

Open items
----------

These are listed in ``signoff/pending`` and in the README's "Open items".

* **Pool IR drop.** Sign-off reads 1.97% on VDD against 1.8%, at the point
  where it puts a partition's current. This is a limitation of the tool, and
  ``make check-pool-ir`` stands in (1.19% VDD, 1.43% VSS).
* **Controller registers.** The clock controller's 18 registers count
  against the insertion limit but not the 100 ps skew limit. Padding the
  divider to the registers would bring the shift clocks to about 1,140 ps
  against 700 (``doc/design_review.rst``, row 19).
* **Ring clock in test.** The F+6 rule binds the tester. The gate-level runs
  of ``runs/gatesim.rst`` were made before it, with the pulses at F+5.
* **Shift hold.** Flat timing keeps only 1.3 ps of hold in ``shift`` at FF on
  ``ring_in_data[20]``, against the 10 ps margin of the ECO round.
* **Clock tree.** The top's registers are brought to the partitions' arrival
  by delay steps at the top's root. The trunks get their layers and a
  non-default rule but are not routed ahead of the signal nets.
* **Global route.** It overflows 130 gcell edges, which the detailed router
  clears.
* **Response credits.** A same-port burst of seven or more hits to one
  partition waits past 24 cycles. The latency bound leaves credit waits out
  (``doc/design_review.rst``, row 14).
* **Gate-level offers.** On the final netlist the bench's two ports draw
  their random offers in another order than in RTL, so counts differ while
  every result is checked (``runs/gatesim.rst``).
* **Size.** The pool holds 228,928 cells as routed, 53,384 of them the top's
  own, against the plan's 176,000 and 16,000.
