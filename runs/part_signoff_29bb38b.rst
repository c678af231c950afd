Partition, recorded whole sign-off run (29bb38b)
================================================

The partition was rebuilt from a clean cache at 83daaf7, whose only layout
change is the M5 straps every 2.7 um in place of 5.4 um, and then went
through one ECO round (``flow/eco.tcl`` of 23206bc, without the
``repair_design`` line added after it) against sign-off's own extraction.
The whole run that decided this record was::

    make signoff-part SIGNOFF_PART_JOBS=6
    signoff run signoff/emt_part.toml -j 6 --record --out build/signoff/emt_part

It is the run that wrote the partition's rows of ``runs/signoff.csv``
(commit 29bb38b). Every check of the layout, the function checks and the
gate-level runs passed. Its verdict was FAIL only because two rows of
``signoff/pending`` (``gatesim`` and ``record``) had nothing left under them,
and both rows were removed in 29bb38b.

IR drop
-------

After the ECO round of 52fec18 the partition's static drop was 1.09% on VSS
and 0.78% on VDD, against its 0.6% share, at two large clock buffers of the
upper tree. The drop sat in the M1 and M2 rails between the M5 straps, which
stood 5.4 um apart. With straps every 2.7 um (about 4% more of M5's tracks)
the drop fell well under the share, and routing stayed clean::

    pass drop/VDD: 0.25086 % (at most 0.6), 1.76 mV at rebuffer2021 (82.431, 92.07)
    pass drop/VSS: 0.378 % (at most 0.6), 2.65 mV at clkbuf_4_11__f_clk (136.836, 90.18)

ECO round
---------

The round timed all three modes at both corners on sign-off's parasitics.
It found no violation, padded 15 ends that met hold by less than the
router's margin for coupling and rerouted 30 nets::

    eco: before
    worst slack max 94.1
    worst slack min 11.5
    [INFO RSZ-0032] Inserted 15 hold buffers.
    eco: 30 nets to route again

Results
-------

=====================  ======  ===========================================
Check                  Result  Figure
=====================  ======  ===========================================
slack                  pass    setup +98.6 ps (func, SS), hold +6.8 ps
clocks                 pass    insertion 203 ps, skew 46 ps, slew 24 ps
ir                     pass    0.25% VDD, 0.38% VSS (share 0.6%)
drc, lvs, routing      pass    258 rules run, no marker
placement              pass    224.64 x 100.44 um, utilization 54.3%
power                  pass    53.5 mW on ``workload`` at TT
gatesim                pass    24 runs of 4 starts each, both netlists
coverage               pass    lines 99.6%, branches 99.5%
mutants                pass    29 of 30, control 17 of 20
size                   pass    20,038 synthesized cells
equiv, rtl, crossings  pass
gatesim, record        fail    stale rows of signoff/pending, removed
=====================  ======  ===========================================

The hold figure is above the 4 to 6 ps that the partition keeps for the
pool's flat timing. LVS traces the GDS's metal and vias to the cells' pins
only, because the kit has no LVS deck, and the SRAMs are taken as their LEF
pins. The whole run was not repeated after the rows were removed, so the
record check has not yet compared a run against the rows it wrote.
