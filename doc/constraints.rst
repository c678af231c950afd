Timing constraints
==================

The pool is timed at two levels. The partition ``emt_part`` is closed on its
own and handed to the top as a hardened block with Liberty views, and the top
``emt_pool`` is timed with those views in place of the eight copies. Each level
has one SDC per mode (``func``, ``shift``, ``capture``) that sources a few
shared files beside it, all in ps and fF. The partition's files are in
``constraints/emt_part``:

=================  ==========================================================
File               Contents
=================  ==========================================================
``func.sdc``       clock and scan enable of the mode, then the shared files
``shift.sdc``
``capture.sdc``
``derates.tcl``    5% on cells and nets, 10% on ``fakeram_256x128``
``drivers.tcl``    port drivers, kept apart for the timing views
``ports.tcl``      loads and port budgets against ``$port_clock``
``flow.sdc``       synthesis and layout, as ``func`` with ``scan_en`` free
``view.sdc``       timing views, as ``flow.sdc`` without the drivers
=================  ==========================================================

The pool's are in ``constraints/emt_pool``:

=================  ==========================================================
File               Contents
=================  ==========================================================
``func.sdc``       case analysis and clock controller of the mode, then the
``shift.sdc``      shared files
``capture.sdc``
``clocks.tcl``     ``clk`` and ``ring_clk`` with their uncertainty
``derates.tcl``    5% on cells and nets, 10% on ``fakeregfile_64x64``
``ports.tcl``      drivers, loads and budgets by interface
``crossings.tcl``  the ring to core bound (``func`` and ``capture``)
``resets.tcl``     the asynchronous reset bound (``func``)
``flow.sdc``       synthesis and layout, which read the ``func`` file
=================  ==========================================================

Every port budget counts from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off command's ``sdc.tcl``. Before the clock
tree is built that gives plain ``-clock``, and after it a reference pin. The
uncertainty is 27 ps for setup and 8 ps for hold on every clock, and the
shift clocks' period is 7273 ps at the partition and 8 x 909 = 7272 ps at the
top, where they are generated from ``clk``.

Clocks by mode
--------------

=========  ===============================  ====================================
Mode       Partition (port ``clk``)         Pool
=========  ===============================  ====================================
func       ``clk``, 909 ps                  ``clk`` 909 ps, ``ring_clk`` 5000 ps
capture    ``clk``, 909 ps                  ``clk`` 909 ps, ``ring_clk`` 5000 ps
shift      ``shift_clk``, 7273 ps           ``clk``, ``ring_clk``, and
                                            ``shift_clk0`` to ``shift_clk3``
=========  ===============================  ====================================

The shift clocks are generated clocks on the clock controller's mux outputs,
one stage after the divider flops, with ``-edges`` ``{1 9 17}``, ``{5 13 21}``,
``{9 17 25}`` and ``{13 21 29}`` on ``clk``. Group N therefore rises 1818 ps
after group N-1, as doc/clocking.rst gives it. In ``shift`` the ring domain
and the top's own flops run on ``shift_clk0``, so ``ring_clk`` reaches no
register in that mode but is still defined.

Partition port budget
---------------------

Every signal port of the partition is registered at both ends of a one-cycle
crossing to the top, so one budget serves all of them. The longest crossing
runs about 465 um from the hub to the far pins of ``u_part0`` or ``u_part7``,
which takes about 300 ps of buffered wire at the slow corner. We give the
outside world that wire, the far register and an allowance for the two ends'
clocks arriving apart, and leave the rest of the 909 ps period to the
partition. The register figures are those of ``DFFHQNx1_ASAP7_75t_R`` (RVT)
driving a ``BUFx2_ASAP7_75t_R`` in the kit's Liberty, with the 5% derate.

========================================================  =========
Input (top to partition), slow corner                      ps
========================================================  =========
Launch register in the top, clock to output (65 + 5%)      68
Buffered wire, 465 um                                      300
Allowance for the two ends' clock arrival                  52
Outside, the partition's input delay                       **420**
Pin to capture register, setup (28) included               462
Setup uncertainty                                          27
Period                                                     909
========================================================  =========

The outputs are budgeted the same way. Outside the partition are the same
300 ps of wire, the top's capture setup (28 ps), its receiving buffer (about
40 ps) and the same allowance, so the output delay is also 420 ps and the
partition keeps 462 ps from its clock to the pin. A partition output register
needs about 68 ps of that.

For hold we take the input delay's minimum as 0. The fastest launch in the top
is a clock-to-output of about 28 ps at the fast corner, and that margin covers
a top register clocked up to 28 ps before the partition's mean. The output
delay's minimum is -10 ps, so that the partition holds its outputs for 10 ps
plus the hold uncertainty after its mean clock arrival. The top's capture
register needs about 9 ps of hold at the fast corner, and the wire in the top
adds to what the partition gives.

The same figures apply in ``shift`` against ``shift_clk``, where they are easy,
and to the scan ports, because a partition's scan ports sit beside the pool's
``pscan`` pins and their timing is set at the top. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and ``clk`` by ``BUFx4_ASAP7_75t_R``, and outputs carry
4 fF. These budgets are the project's own and stand in
``signoff/emt_part.toml``.

Pool port budgets
-----------------

==============================  ==========  ===========  ====================================
Ports                           Input (ps)  Output (ps)  Clock
==============================  ==========  ===========  ====================================
``lkp0_*``, ``lkp1_*``          0 to 410    0 to 410     ``clk``, or ``shift_clk0`` in shift
``res0_*``, ``res1_*``                      0 to 410     ``clk``, or ``shift_clk0`` in shift
``ring_in_*``, ``ring_out_*``   0 to 2500   0 to 2500    ``ring_clk``, or ``shift_clk0`` in shift
scan ports, func and capture    0 to 200    0 to 200     ``clk``
scan ports, shift               1818 to     0 to 3636    the group's shift clock
                                3636
==============================  ==========  ===========  ====================================

The lookup, result and ring figures are the specification's. ``rst_n`` and
``ring_rst_n`` have no budget. They are bounded by a maximum delay in ``func``
and held at 1 in the test modes, and ``test_mode`` and ``scan_en`` are held by
case analysis in every mode.

The scan ports carry no data outside ``shift``, but their paths exist, so they
get a loose 200 ps outside. That still leaves a partition's 462 ps plus about
220 ps of wire in the pool. In ``shift`` the tester drives a group's scan
inputs and strobes its outputs at that group's falling shift clock edge, half
a period (3636 ps) after the rise, as doc/clocking.rst describes. We allow the
inputs to change from a quarter period on. This keeps every scan input well
clear of the capturing edge, which matters because groups 1 to 3 have no
register at the top and their ports count from the shift clock's edge without
a reference pin. The scan ports of each group are timed against its own shift
clock, with the top's chains in group 0.

Lookup and scan inputs are driven by ``BUFx2_ASAP7_75t_R``, ``clk`` and
``ring_clk`` by ``BUFx4_ASAP7_75t_R``, and every output carries 4 fF.

Modes and case analysis
-----------------------

=================================  ===========  ===========  ===========
Held value                         func         capture      shift
=================================  ===========  ===========  ===========
``test_mode``                      0            1            1
``scan_en``                        0            0            1
``rst_n``, ``ring_rst_n``          free         1            1
Mux selects (``u_and_or/B2``,      0 (from      0            1
``u_select_inv/A``)                test_mode)
Gate test enables (``u_cell/SE``)  1 (from      0            1
                                   test_mode)
Ring mux arc cut                   B1 to Y      B1 to Y      A1 to Y
Scan enables (``*/SE``,            free         free         1
``u_part*/scan_en``)
=================================  ===========  ===========  ===========

The partition holds only its ``scan_en``: 0 in ``func`` and ``capture``, 1 in
``shift``. It reads ``test_mode`` nowhere, so nothing is held on it.

Exceptions
----------

Each exception has its reason beside it in the SDC. None is a multicycle path
or a false path inside one clock.

Ring and core crossing
~~~~~~~~~~~~~~~~~~~~~~

In ``func`` and ``capture`` every path between ``clk`` and ``ring_clk``, both
ways, has ``set_max_delay 909 -ignore_clock_latency`` and
``set_false_path -hold``. The ring node and the configuration master meet only
in a four-phase handshake through two-flop synchronizers, and each side holds
its bus while its request or acknowledge is high. The clocks have no fixed
phase, so a hold check means nothing, and one core period keeps every held bit
settled before the far side sees the synchronized strobe. Sign-off's crossing
check judges the structure against the entries in ``signoff/emt_pool.toml``,
and the bench runs ``ring``, ``ring_reset`` and ``core_reset`` exercise the
handshake. In ``shift`` both domains run on ``shift_clk0`` and the paths are
timed as ordinary ones.

The scan ports of the ring domain's chain are the one exception.
Their budget is given on ``clk`` at the tree's mean arrival, and
``-ignore_clock_latency`` does not take that arrival off an input delay, so
the routed pool of 52fec18 missed the 909 ps bound by 63 ps on
``scan_in[20]`` whatever the wire. Outside shift, ``scan_enable_int`` is low
(the clock controller clears it on every edge while ``test_mode`` is low, and
it falls before any capture pulse), so no ring register takes its scan input.
The paths from ``scan_in*`` to ``ring_clk``, and from ``ring_clk`` to
``scan_out*``, whose values the tester reads only in shift, are therefore
bounded in ``func`` and ``capture`` by one ring period
(``set_max_delay 5000 -ignore_clock_latency``), so that the crossing is held
to a limit, and their hold is cut as for the other crossings
(``constraints/emt_pool/crossings.tcl``). They are timed in full in
``shift``, where they belong. The bench's
``rewrite`` run drives random values on ``scan_en`` and ``scan_in`` for 1,000
cycles of traffic with ``test_mode`` low and checks every result against the
model.

Asynchronous resets
~~~~~~~~~~~~~~~~~~~

In ``func``, ``rst_n`` and ``ring_rst_n`` have the same bound and cut hold.
Both are asynchronous at the pins and reach only the first stage of their
synchronizers while ``test_mode`` is 0.

In ``capture`` and ``shift`` the resets bypass their synchronizers and drive
the reset nets straight from the ports. The tester holds them inactive through
shift and capture, so both are held at 1 and the reset paths are not timed in
these modes.

Clock controller
~~~~~~~~~~~~~~~~

In ``capture`` and ``shift`` the mux selects and the gates' test enables are
held on the wrappers' fixed pins, because they come from the falling-edge flop
``shift_select_q`` and case analysis cannot pass a flop. doc/clocking.rst
gives the sequence. The select is 1 from edge S+2 until two cycles after
``scan_enable_int`` falls, and 0 from F+3, before the first capture pulse at
F+4. The values rest on that sequence alone. No testbench assertion checks the
select at each shift and capture edge yet, and the scan shift simulation that
should carry one is not written. Because the case analysis hides the select's
own path, ``make check-ring-select`` times it with the case analysis off
(doc/checks.rst).

In ``shift`` the scan enables are held at 1 at their loads, as the
partition holds its ``scan_en`` port. Shift is scan's steady state, and
``scan_enable_int`` comes from a register on ``clk`` whose edges come at
least three ``clk`` cycles away from any rising shift clock edge (edges S+1
and F+1 against S+4 and F-4 in doc/clocking.rst).
The shift clocks are made by the divider on ``clk`` and reach the flops one
divider and one gate later than ``clk`` reaches the controller, so without the
case analysis every scan enable would show a hold miss against a shift edge
that it never meets. Its edges into and out of shift are timed on ``clk`` in
``capture``, and ``make check-scan-shift`` drops ``scan_en`` inside a round.

Each mode also cuts the ring mux's unused arc with ``set_disable_timing``. The
timer's clock network follows a mux input whatever its select, so without the
cut every ring-domain flop shows two clocks in ``check_setup``. The arc cut is
the one that case analysis already blocks in that mode.

Views and flow files
--------------------

A partition's Liberty views are written from ``view.sdc``, which has no
``set_driving_cell``. A driving cell on ``clk`` would be counted into every
arc of the view and give the top about 25 ps of false hold margin. Write each
corner's view in a session of its own. ``flow.sdc`` leaves the scan enable free
at the partition, so that shift paths are timed at the core clock and get hold
repair. At the top the internal scan enable comes from a register and is never
held, so the functional file serves the flow as it is.

The kit's ``ICGx1_ASAP7_75t_R`` passes no rising edge in OpenSTA while its
``SE`` or ``ENA`` is held at 1, because a condition on its falling-only arc
disables the default arc. Sign-off mends the Liberty for its own sessions. Our
own SDC checks read copies of the sequential libraries with that condition
removed, made under ``build/cons``, and a flow session that times the top in
``func`` needs the same.

What was checked
----------------

Every SDC was read in OpenSTA 3.1 against a synthesized netlist, and
``check_setup -verbose`` was run after it:

* ``emt_part``, all five files, against the partition's synthesized netlist.
  Nothing was warned of when reading, and ``check_setup`` was clean.
* ``emt_pool``, all four files, against the pool's synthesized netlist with
  the partition's slow view from its stitched placement. Nothing was warned of
  when reading. ``check_setup`` was clean in ``capture`` and ``shift``. In
  ``func`` it lists ``rst_n`` and ``ring_rst_n`` as inputs without an input
  delay, and the first stages of their synchronizers as unconstrained,
  because those paths have only their maximum delay. That is the form that
  sign-off asks of an asynchronous input.

Early sign-off runs (``signoff run ... --early``) passed lock, sdc,
constrained and exceptions for the partition, both on its synthesized netlist
and on the DEF of its global placement with the chains stitched, where the tap
rule also passed. For the pool the same four passed on the flow's synthesized
netlist with the partition's three views.

The crossing check needs only a netlist, so it was also run on a DEF written
from each level's synthesized netlist. The partition passed on its stitched
placement. The pool passed every entry but the internal scan enable's, which
reaches the ring node only once the chains are stitched. That run first found
``rst_n`` reaching past its synchronizer through the synthesized reset bypass,
which then moved into fixed cells.

Slack, clock latencies, electrical limits and the reference pins are judged
only by a whole run on a routed layout, and none has been made.
