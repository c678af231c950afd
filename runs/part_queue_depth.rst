Partition size against queue depth (0a8a75c)
============================================

The partition's size is set by ``QUEUE_DEPTH``, which the specification
allows from 4 to 16. We synthesized the partition at commit 0a8a75c with the
project's synthesis recipe (``make synth-part NUM_CORES=4``), changing only
the depth in ``rtl/emt_pkg.sv``, and counted cells in ``results.rpt``.

=====  ======  =========  ==============
Depth  Cells   Registers  Worst slack ps
=====  ======  =========  ==============
8      17,824  4,571      +13.5
10     19,839  5,187      -39.1
11     20,453  5,491      -59.9
=====  ======  =========  ==============

Depth 10 comes nearest the planned 20,000 cells, so the package now sets
it. The slack is the synthesis estimate with ideal clocks and fan-out wire
loads, before any repair, so the placement run at depth 10 decides whether
the deeper queue's read multiplexer needs another look. All three rows come from
the same commit and recipe. Depths 4, 12 and 16 were synthesized
only on an earlier partition RTL (13,121, 21,601 and 25,483 cells) and are
not repeated here.
