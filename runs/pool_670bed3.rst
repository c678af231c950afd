Pool, first placement (670bed3)
===============================

This is the first run of the pool with all of its RTL. It settled the
pool's floorplan and showed that the pool's own logic places at the clock
once the long crossings get repeaters. It was made with::

    make synth-pool place-pool check-pool BUILD=<folder>

which also placed the partition at the same commit and wrote its abstract
(224.10 x 100.44 um, views at the slow and fast corners from the placed
partition with ideal clocks).

Synthesis of the pool's own logic gave 37,298 cells with 9,314 registers.
Sixteen of the registers are the clock controller's own, clocked by
``clk`` in every mode, and stay off the chains. The other 9,298 are
stitched into 32 chains of 290 to 291, so the top's chains are within 3%
of their 300-flop limit::

    scan: 9298 flops swapped, 16 on other clocks, 0 with asynchronous controls
    scan: 9298 flops in 32 chains of 290 to 291

The die is 290.03 x 889.92 um. The partitions stand at x = 58.75 um with
a row pitch of 110.7 um, so the channels are 10.26 um and the west strip
is 57.7 um wide. All floorplan targets pass, and the grid is whole from
the M9 pins down to every partition and register file.

After detailed placement the pool missed setup by 157.9 ps. Every failing
end was a configuration bus pin of ``u_part7``, the partition farthest
from the configuration master at mid-height, about 440 um away. The wire
was buffered for slew only, so it arrived late::

    u_part7/cfg_addr[0] (emt_part)        783.85  941.77 -157.93 (VIOLATED)
    u_part7/cfg_wdata[31] (emt_part)      781.86  913.96 -132.10 (VIOLATED)
    u_part7/cfg_addr[10] (emt_part)       790.73  918.75 -128.02 (VIOLATED)

The pool's flow now runs the stock flow's timing repair after detailed
placement (``3_6_place_repair_timing``), which sizes and buffers these
wires for time. All ends then meet::

    u_port1.u_hash_issue.hreq_mask[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  845.57  828.07   17.50 (MET)

=======================  ===================  ==================
Figure                   Detailed placement   After repair
=======================  ===================  ==================
WNS, slow corner         -157.9 ps            +17.5 ps
TNS                      -1,225 ps            0
Worst end                u_part7/cfg_addr[0]  hreq_mask[6]
SLVT share               n/a                  8.5%
=======================  ===================  ==================

The CI checks fail on two unconstrained ends, the first stages of the
reset synchronizers. Their only paths start at ``rst_n`` and
``ring_rst_n``, which the flow constraints bound by ``set_max_delay``
alone, without an input delay::

    Warning: There are 2 unconstrained endpoints.
      u_reset_ctrl.u_core_sync.meta_q$_DFF_P_/D
      u_reset_ctrl.u_ring_sync.meta_q$_DFF_P_/D

This is left to the constraints, and ``make check-pool`` fails until it is
mended. The timing of the pool rests on the partition's abstract and the
register file's typical view, so every figure here is an estimate. Not
checked: clock tree, routing, hold with a real tree, and flat timing
across the hierarchy.
