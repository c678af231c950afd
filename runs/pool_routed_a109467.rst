Pool clocks, ECO and whole sign-off run (a109467)
=================================================

These runs rebuilt both levels from a clean cache and took the pool through
five rounds of clock-tree fixes, an ECO round in every mode and sign-off's
whole run. The layout flow takes about ten minutes for the pool from
synthesis to GDS on eight threads, so each fix below was judged on a
complete layout. The figures are sign-off's unless the table says the flow's
own extraction. The pool was built with::

    make gds-pool
    make build/flow/emt_pool/eco.stamp
    make signoff-pool SIGNOFF_POOL_JOBS=6

A loop in the controller's clock
--------------------------------

The trunk step of 52fec18 moved the clock controller's own registers onto
the top's delayed root, which hangs behind the core gate and the shift mux.
Among those registers is the divider that makes the shift clocks, so in
shift the divider was clocked by its own output, and in capture the
controller stopped whenever the gate shut. The timer warned about it but
timed on::

    [WARNING STA-1062] generated clock shift_clk0 has a pin with no way from its master clk
    [WARNING STA-3455] combinational loop opened between _44416_/A and _44416_/Y; no path through there is timed.

With the loop open, the shift clocks had no source latency, which hid how
late they really are. The controller's registers now stay on ``clk`` and get
a root of their own, padded to the top's registers (17 delay steps), so that
the scan enable meets the flops it drives in ``func`` and ``capture``.

Three more faults showed on the way:

* The register-file taps chose any tree net that arrived at the right time,
  and with the controller's tree at the same arrival some taps landed on it,
  which took the gate out of those macros' clocks. A macro is now tapped
  only from the tree of its own clock net (``flow/post_cts.tcl``).
* The capture sequencer ``core_sequence_q`` stayed on the gate's input net,
  570 ps ahead of the top's registers. Its chain link got 16 hold buffers on
  the net that also carries its own capture path, which then missed setup
  by 341 ps. Each sequencer flop now gets a padded branch of its own.
* The ring mux stood where the placer left it, 300 um from ``ring_clk``'s
  pin over bare wire (a 376 ps slew at SS), with a tree on its output ahead
  of the ring gate and the ring sequencer 400 um away. The mux, a larger
  gate and the sequencer now sit by the pin, the mux output keeps no tree,
  and the mux's shift input is padded so that the ring domain meets the
  top's registers in shift.

Constraints
-----------

Two changes, both in ``constraints/emt_pool`` and explained in
``doc/constraints.rst``:

* ``scan_in*`` to ``ring_clk`` is false in ``func`` and ``capture``. The
  port budget is given at the tree's mean arrival, which
  ``-ignore_clock_latency`` does not take off an input delay, so the 909 ps
  bound was missed by 58 to 63 ps whatever the wire.
* In ``shift`` the scan enables are held at 1 at their loads, since the
  shift clocks come one divider and one gate after ``clk`` reaches the
  controller, and every scan enable otherwise showed a 760 ps hold miss
  against a shift edge that it never meets.

Global routing
--------------

With the router's crosstalk repeaters turned off (``tools/route_hook.tcl``),
the global route's repair inserted 126 buffers in place of about 19,900,
and the top's own cells fell from 66,493 to 55,939. The first global route
still overflows 59 to 91 gcell edges in one corner of the strip beside the
register files, which the detailed router clears with no violation.

Progress
--------

Flow's final report, and the diagnosis script's reading of the flow's own
SPEF in every mode, at SS unless marked. Hold in ``shift`` is the worst
over ``shift_clk0`` to ``shift_clk3``.

=======================================  =========  =========  =========  =========
Layout                                   func WNS   func hold  shift      capture
                                                    (FF)       hold       setup
=======================================  =========  =========  =========  =========
52fec18 (sign-off)                       -63.0      met        -468.8     -341.1
Crosstalk repeaters off                  -57.1      +6.2       -432.7     -182.7
Controller on clk, sequencers padded     -6.4       +5.9       -760.1     -6.4
Scan enables held in shift, taps on      +4.6       -0.9       -142.6     +4.6
their own tree
Ring mux, gate and sequencer by the      -66.1      +5.6       -113.8     -66.1
pin, no tree on the mux output
=======================================  =========  =========  =========  =========

The third row's shift hold is worse because the controller's registers,
and so the shift clocks, moved 400 ps later while the scan enable still
counted, which the next row's constraint settles. The last layout's spread
in ``func`` setup (+4.6 to -66.1 ps between layouts that differ only in the
ring domain's clock) sits at the partitions' inputs (``u_part0/vreq0_key``),
whose repeaters the repair places differently from run to run.

First whole run, stopped
------------------------

After its ECO round (1,428 hold buffers, the setup repair stopping at the
partitions' inputs) the layout went into sign-off's whole run::

    make signoff-pool SIGNOFF_POOL_JOBS=6

It was stopped after 17 minutes, once these results were in, because each
of them called for a change to the layout or the configuration:

=============  ======  ===========================================================
Check          Result  Figure or cause
=============  ======  ===========================================================
slack          open    setup -10.1 ps (func and capture, SS, 4 ends at
                       ``u_part0/vreq1_key``), hold -0.06 ps (FF, one end at a
                       register file's write data); shift passes
electrical     fail    one slew 2.8 ps over 320 ps, at a repair buffer
crossings      fail    36 chain links between ``u_cfg_master`` (clk) and
                       ``u_ring_node`` (ring_clk); scan muxes ahead of the
                       synchronizers' first stages, whose outputs also fed the
                       next flop of a chain
power, ir      error   the workload ran ``ring_clk`` at 1.25 ns, faster than the
                       5 ns that func signs off
placement,     pass
grid, size,
structure,
design, bench,
macros,
coverage,
parasitics,
corners
=============  ======  ===========================================================

The fixes, all in a7ae52c to f13359b: the synchronizers' first stages stay
plain flops off the chains; the ring domain's 162 flops form the last of the
top's 32 chains on their own; the scan ports of that chain are false paths
outside shift, declared only where the chains exist; the power workload runs
``ring_clk`` at 5 ns; and the ECO round keeps a 10% slew margin and 10 ps of
setup margin.

Second layout, two ECO rounds, whole run (f13359b)
--------------------------------------------------

The layout was rebuilt at f13359b with those fixes. Its first ECO round met
hold in every mode and left one end 3.0 ps short in setup, on sign-off's
extraction. A second round, with the router's price of speed raised
(``tools/eco_hook.tcl``), closed it::

    eco: before
    worst slack max -2.7
    [INFO RSZ-0032] Inserted 75 hold buffers.

Sign-off's whole run on that layout (``signoff run signoff/emt_pool.toml -j 6
--record``, configuration of 0fac929 with the workload's plusargs fixed):

=============  ======  ==========================================================
Check          Result  Figure or cause
=============  ======  ==========================================================
slack          pass    setup +3.7 ps (func and capture, SS), hold +5.0 ps (FF);
                       shift +320.7 ps setup, +8.4 ps hold. The run failed the
                       check only on the open row that it no longer needed
electrical     pass
power          pass    on ``workload`` with ``ring_clk`` at 5 ns
ir             fail    3.74% on VDD and VSS at ``u_port1.u_key_low`` (share 1.8%),
                       1,591 instances over the share, all beside the register
                       files, where the clock cells stand and the macros cut
                       the rails
crossings      fail    two chain links through the ring chain's scan ports,
                       unlisted; the synchronizers' second stages took scan
                       data through their scan muxes
rtl            fail    9,006 of 9,028 registers differ, because the scan
                       enables come from ``scan_enable_int``, a register, and
                       only ``scan_en`` was held
lvs, routing,  pass
equiv, gatesim,
bench,
coverage,
macros,
corners,
placement,
grid, size,
structure,
design
=============  ======  ==========================================================

``clocks`` and ``constrained`` stopped with an error after 115 minutes,
because the shift mode's clock audit at SS had not finished within its 60
minutes::

    ERROR clocks       0 of 1 items passed, 6879 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The configuration now sets ``patience = 6``. DRC, which the pool runs in 534
windows, and the mutants had not finished when this record was written, so
the run wrote no row to ``runs/signoff.csv``.

A rebuild of the partition at a7ae52c, whose result was identical to the
first, copied the partition's views from before its ECO round back over the
final ones, because their dates were older. This pool therefore merged the
partition's GDS from before that round (the same outline and pins, 15 hold
buffers fewer), while its timing used the views written after it.

Third layout (b7f9ddb)
----------------------

The fixes for the last run's misses:

* Both stages of every synchronizer stay plain flops off the chains, and the
  ring chain's scan ports are listed as crossings outside shift (8cafc77).
* The strip's M5 straps stand every 2.7 um, and the register files get M5
  straps of their own every 1.35 um (7f55fd8, 050e0bd). The flow's own drop
  fell from 1.61% and 1.86% to 1.02% and 1.08% (VDD, VSS).
* Sign-off compares the RTL with the scan flops' and partitions' scan enables
  held low (7e2b07d).

The layout was rebuilt from b7f9ddb, with one ECO round, and the checks
that had failed were run on it (``signoff run signoff/emt_pool.toml --only
slack,electrical,ir,crossings,rtl -j 6``, and crossings again with the
entries of cd3b5ae):

==========  ======  ===========================================================
Check       Result  Figure or cause
==========  ======  ===========================================================
crossings   pass    13 of 13 items, with the scan ports listed by port
rtl         pass    7 of 7 items, the scan enables held low
electrical  pass
ir          fail    2.64% VDD, 2.58% VSS at ``u_port0.u_key_low`` (share 1.8%),
                    down from 3.74%
slack       fail    setup -50.0 ps (func and capture, SS) at
                    ``u_part7/scan_en`` from ``scan_enable_q``, 203 ends; hold
                    +7.3 ps
==========  ======  ===========================================================

The denser straps took the drop down by a third but not under the share. It
still peaks at the register files, so their supply pins and the rails cut by
them are the next thing to look at. The setup miss sits on the scan enable's
long wires to the far partitions, launched by the controller, which is now
delayed to the top's registers.

A second ECO round, on the parasitics of that run, did not help. Sign-off's
slack afterwards (``--only slack,electrical``)::

    fail setup/func/SS: -0.054304 ns (at least 0), lkp1_key[4] to u_port1.u_key_low.u_macro/wdata_in[4]; 205 of 31690 endpoints miss, by 6.172 ns in all

The repair reported that further steps gained less than they cost, even at
the raised price. The misses sit on the long wires from the west pins and
the controller to the register files and the far partitions, which the
denser M5 straps leave fewer tracks for. The layout of f13359b, with the
straps every 5.4 um, met timing after the same rounds. Closing both IR drop
and timing needs a grid that is dense where the register files and clock
cells stand and sparse elsewhere, which was not tried.
