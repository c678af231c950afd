The pool's whole sign-off run at a630705
========================================

``signoff run signoff/emt_pool.toml --record -j 8`` (signoff 1.6d) in a
clean clone of a630705 beside the locked limits, on the layout that the flow
of that commit builds (b7f9ddb's, with two ECO rounds), the partition's final
views beside it. It took about 3 hours 10 minutes: the clock and constraint
audits ended at 10,802 s and DRC, on 534 of the die's 2,670 windows, at
11,505 s.
Its 18 figures are in ``signoff.csv``. Verdict: **SIGNOFF FAIL**, 24 checks
passed; failed clocks (only on a stale open row) and levels; open ir, slack
and constrained.

===========  ======  ===================================================================
Check        Result  Figure or item
===========  ======  ===================================================================
lock         pass    2 of 2
size         pass
structure    pass
placement    pass
design       pass    14 of 14
equiv        pass    6 of 6, with the scan enables held low
grid         pass    7 of 7
bench        pass    16 of 16
coverage     pass    3 of 3
crossings    pass    13 of 13
parasitics   pass
electrical   pass    19 of 19
slack        open    setup -54.3 ps (func and capture, SS), ``lkp1_key[4]`` to
                     ``u_port1.u_key_low.u_macro/wdata_in[4]``, 205 of 31,690 endpoints;
                     hold +7.3 ps (FF), every mode met
corners      pass    14 of 14
macros       pass    11 of 11
gatesim      pass    24 of 24
rtl          pass    7 of 7
power        pass    68.2 mW at TT (the partitions counted at 0 W, see below)
lvs          pass    7 of 7
ir           open    2.64% VDD, 2.58% VSS at ``u_port0.u_key_low.u_macro`` (20.16, 445.92)
routing      pass    6 of 6
mutants      pass    all 93.3% (28 of 30), control 85% (17 of 20)
exceptions   pass    3 of 3
clocks       fail    21 of 22: every clock item passed (port skew 12.1 ps of 45.5 at SS,
                     clock slew 26.5 ps of 60, latency 1.55 ns for shift_clk0); the
                     miss is the open row for the audit that timed out before, which
                     nothing fails under now
constrained  open    24 of 26: no bound on clk to ring_clk at
                     ``u_clock_ctrl.ring_sequence_q[0]/SI`` in func and capture
sdc          pass    30 of 30
drc          pass    258 rules; 345,411 markers in 15 rules that stock blocks break too
levels       fail    no run of the partition's own had judged its GDS in that folder
goals        pass    2 of 2
===========  ======  ===================================================================

Diagnoses
---------

* ir: the drop lay a third each in M6, M7 and M8 beside the register files;
  the grid of 9291f54 mends it (``pool_ir_grid.rst``).
* Power and ir counted each partition at 0 W. ``signoff help levels`` says a
  hardened block counts with its own run's power, and levels needs that run
  under ``build/signoff``; the clone had none. ``signoff/emt_pool.toml`` now
  gives each partition 53.47 mW, and ``make signoff`` runs the partition
  first.
* constrained: ``ring_sequence_q[0]`` heads the chain fed from
  ``scan_in[31]``, and ``constraints/emt_pool/crossings.tcl`` cuts scan_in*
  to ring_clk with a false path, which the audit takes as unbounded.
* slack: ports' paths to the register files' write data carry hold buffers
  from the router's hold repair (see ``pool_routed_9291f54.rst``, where the
  round changed).
* clocks: the open row ``emt_pool:clocks`` is removed.
