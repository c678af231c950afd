Pool grid for IR drop: where the drop lay, and the grid of the next layout
==========================================================================

The miss
--------

Sign-off's IR check on the routed pool of b7f9ddb (after two ECO rounds)
gave 2.644% on VDD and 2.582% on VSS, against the pool's 1.8% share, both
at ``u_port0.u_key_low.u_macro`` (20.16, 445.92). The average drop was
0.12%: the miss is one spot, the register-file column by the west edge
(x 0 to 60 um, y 400 to 490 um), where the six register files, the clock
tree's upper buffers and the strip's densest logic stand.

Where the drop lay
------------------

Sign-off's ``ir/VDD.current.csv`` gives the current in each segment. Taking
each segment's resistance from its layer's sheet resistance and the strap
widths of ``flow/emt_pool/pdn.tcl``, the segments with the largest I x R in
that spot were:

=====  ======================================  =========  ========
Layer  Segment                                 Current    I x R
=====  ======================================  =========  ========
M7     x 36.57, y 435.1 to 439.4               1.96 mA    6.2 mV
M7     x 36.57, y 461.0 to 466.4               1.53 mA    6.1 mV
M8     y 434.7, x 26.0 to 33.5                 3.08 mA    5.9 mV
M8     y 409.7, x 26.0 to 33.5                 2.90 mA    5.6 mV
M6     y 488.0, x 41.8 to 47.4                 0.73 mA    5.3 mV
=====  ======================================  =========  ========

So the 18.5 mV lay about a third each in M8, M7 and M6, the straps that
carry the current sideways from the M9 straps (each rail every 25 um) down
to the register files' M4 rails. The M5 straps every 2.7 um, which b7f9ddb
had brought in, had taken the drop from 3.74% to 2.64% but left these.

Trials
------

``scripts/ir_trial.tcl`` (a diagnosis, not a check) takes the grid off the
routed database of b7f9ddb, builds it again from a variant of
``flow/emt_pool/pdn.tcl``, and solves the drop with the router's
``analyze_power_grid``, each instance at the power of sign-off's run
(``power/instances.tsv``) plus 1.5 mW for each register file and 53.47 mW
for each partition. The partitions' current changed the worst drop by less
than 0.01 points, since it is not at the worst spot.

============================================  =======  =======
Grid                                          VDD      VSS
============================================  =======  =======
b7f9ddb (M5 2.7, M7 10.8, M8 25 um)           2.72%    2.62%
M8 every 12.5 um                              2.00%    n/a
M8 every 12.5 um, M7 every 5.4 um             1.43%    n/a
as above, M5 back to 5.4 um                   1.98%    n/a
M8 every 8 um, M7 every 5.4 um (taken)        1.19%    1.43%
============================================  =======  =======

The trial reads 2.72% where sign-off read 2.64% on the same layout, so it
runs about 3% high. M8 carries no signal and may go as dense as its rules
allow (pitch at least 6.4 um for two 1.6 um straps). M7 carried 7.8% of
its tracks in signals at global route, so halving its strap pitch costs
little; M6 was the congested layer and is left as it was, and so is M5,
whose denser straps the trial shows still needed.

The taken grid is in ``flow/emt_pool/pdn.tcl``. Its sign-off figures on
the routed layout are in the README's table once measured.

Partitions' power at the pool
-----------------------------

The same run counted every partition at 0 W: ``power/instances.tsv`` and
the IR solve both gave ``u_part0`` to ``u_part7`` no power, so the pool's
power (68.2 mW) and its drop held the top's own cells and macros only.
``signoff/emt_pool.toml`` now gives each partition its own whole run's
power, 53.47 mW (``signoff.csv``), and the shift variant 30.01 mW, the
partition's shift_power run.
