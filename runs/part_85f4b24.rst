Partition after the queue and bank changes (85f4b24)
====================================================

The RTL between 2404c32 and 85f4b24 registered the slot compare and the
ECC outcome and took the queue and bank control off decoded counts. This
run checks that the partition still places at the clock. It was made with::

    make ci-place place-part equiv-part BUILD=<folder>

Synthesis gave 17,824 cells with 4,571 registers, and the outline grew by
half a micron to a core of 216.00 x 99.36 um. All CI checks and floorplan
targets pass, and the placed netlist proves equal to the RTL.

The worst ends are now the scan enables of the key bank's action
registers. The enable arrives at its 420 ps port budget and fans out to
4,571 scan flops through the buffer tree that repair builds::

    u_key.d_action_q[12]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  786.21  778.01    8.20 (MET)
    u_key.d_action_q[18]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  789.31  769.18   20.13 (MET)

===================  ==========  ==========
Figure               2404c32     85f4b24
===================  ==========  ==========
Cells (synthesis)    17,092      17,824
Registers            4,550       4,571
Core (um)            215.51      216.00
Utilization          54.4%       54.2%
WNS, slow corner     +49.5 ps    +8.2 ps
Worst end            scan_out    scan enable
Hold, ideal clocks   +3.8 ps     +3.1 ps
===================  ==========  ==========

The scan enable is timed at the core clock here because the flow's
constraints leave it free, so shift paths get hold repair. The capture
mode holds it at 0 by case analysis and the shift mode times it at the
shift clock, so no sign-off mode sees this path at 909 ps. The flow keeps
it single-cycle and it still meets.

Not checked: clock tree, routing and the fast corner with a real tree.
