Partition at queue depth 10 (a6a107f)
=====================================

``QUEUE_DEPTH`` went from 8 to 10 in eba5aab. This run places the larger
partition and redraws its picture (``emt_part_placed.png``). It was made
with::

    make ci-place place-part picture-part equiv-part abstract-part BUILD=<folder>

Synthesis gave 19,839 cells with 5,187 registers. The outline script
widened the core to 223.02 x 99.36 um for 3,316 um2 of cells, so the
partition is 224.10 x 100.44 um::

    outline: cells 3315.8 um2, macros 8426.9 um2, core 223.020 x 99.360 um at 53%
    scan: 5187 flops in 24 chains of 216 to 217

All CI checks and floorplan targets pass, and the placed netlist proves
equal to the RTL. One end misses setup at the slow corner, by 13.4 ps,
inside the placement target of -45 ps. It is the BIST compare of a
key-store SRAM, eight cells deep behind the 240 ps read::

    239.8  239.8 v u_key.g_sram[2].u_sram.u_macro/rd_out[124] (fakeram_256x128)
    102.6  342.4 v _35065_/Y (OR4x1_ASAP7_75t_R)
    109.7  452.1 v _35066_/Y (OR3x1_ASAP7_75t_R)
     86.5  538.6 v _35067_/Y (OR4x1_ASAP7_75t_R)
     82.7  621.3 v _35071_/Y (AO332x1_ASAP7_75t_R)
     57.1  678.4 v _35087_/Y (AO221x1_ASAP7_75t_R)
     75.1  753.5 v _35115_/Y (OR5x2_ASAP7_75t_SL)
     63.0  816.5 v rebuffer1597/Y (BUFx2_ASAP7_75t_SL)
     46.5  863.0 v _35117_/Y (AO32x1_ASAP7_75t_L)
           863.0 v u_bist.fail[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
          -13.4   slack (VIOLATED)

Registering the read data ahead of the compare, or comparing in two
stages, would take this path off the SRAM's read time. It is left to the
RTL, and the layout is not changed for it.

===================  ==========  ==========
Figure               85f4b24     a6a107f
===================  ==========  ==========
QUEUE_DEPTH          8           10
Cells (synthesis)    17,824      19,839
Registers            4,571       5,187
Core (um)            216.00      223.02
Utilization          54.2%       54.3%
WNS, slow corner     +8.2 ps     -13.4 ps
Worst end            scan enable BIST fail flag
Hold, ideal clocks   +3.1 ps     +2.9 ps
SLVT share           4.1%        3.6%
===================  ==========  ==========

Not checked: clock tree, routing and the fast corner with a real tree. The
SRAM's read time comes from its typical view with a 10% derate, so the
figure of this path is an estimate.
