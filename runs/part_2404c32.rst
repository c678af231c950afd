Partition, first placement (2404c32)
====================================

This run settled the partition's outline and showed that the RTL meets the
clock at placement with scan in. It was made with::

    make place-part picture-part equiv-part BUILD=<folder>

from an export of commit 2404c32.

Synthesis gave 17,092 cells, 4,550 of them registers, and 2,922 um2 of
standard cells once every flop is counted at the size of its scan twin.
With the six SRAMs (8,427 um2) at 53% this gives a core of 215.51 x
99.36 um, so the partition is 216.43 x 100.44 um. The outline script
logged::

    outline: cells 2922.0 um2, macros 8426.9 um2, core 215.514 x 99.360 um at 53%
    scan: 4550 flops swapped, 0 on other clocks, 0 with asynchronous controls
    scan: 4550 flops in 24 chains of 189 to 190

After detailed placement the utilization is 54.4% and the SLVT share is
1.8% of cells (342 of 19,193). All setup ends meet at the slow corner. The
worst end is a scan output against its port budget, and the next ones are
scan enable pins, which the flow times at the core clock::

    scan_out[11] (output)                          462.00  412.48   49.52 (MET)
    u_key.d_action_q[8]$_DFFE_PP_/SE (SDFHx1)      799.36  747.85   51.51 (MET)

=======================  ==========  ==========
Figure                   Synthesis   Placement
=======================  ==========  ==========
Cells                    17,092      19,193
Registers                4,550       4,550 (scan)
WNS at slow corner       +5 (est.)   +49.5 ps
TNS                      0           0
Density overflow         n/a         0.099
=======================  ==========  ==========

The placed netlist proves equal to the RTL with ``scan_en`` held at 0
(exit 0). The picture (``emt_part_placed.png``) shows the hash and key
datapaths in the two western channels. The channel between the third pair
stays nearly empty, because the key bank's logic is shared by its four
SRAMs and sits beside the first key pair. Nets to the easternmost SRAM are
the longest for that reason, but they meet timing here.

Not checked in this run: clock tree, routing, hold with a real tree, and
the fast corner beyond the ideal-clock hold figure.
