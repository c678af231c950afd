Pool placement density (5d18b70)
================================

The global route of the pool at ca0895f left 45 gcell edges over in the
strip (``both_ca0895f.rst``). A lower placement density should spread the
strip's logic and thin that spot, so the pool was placed again from an
export of 5d18b70 with ``PLACE_DENSITY`` set to 0.30 in
``flow/emt_pool/config.mk`` in place of 0.45::

    make place-pool BUILD=<folder>

It was worse on both counts. The spread cells lengthened the crossings,
so detailed placement missed by more and the repair closed less, and the
global route (same session as before) overflowed on more edges, again
mostly on M6::

    Total         13951097       1797193           12.88%             1 /  3 / 68
    Tightest area (51.3, 559.7) (53.6, 562.0) um: 104% of what detailed routing can fill; 0.2% of the die is above 100%.

=====================  ==========  ==========
Figure                 0.45        0.30
=====================  ==========  ==========
WNS before repair      -147.3 ps   -211.7 ps
WNS after repair       +98.0 ps    +85.6 ps
Overflowing edges      45          68
=====================  ==========  ==========

The density stays at 0.45. The 0.45 figures are those of ca0895f, whose
pool RTL equals that of 5d18b70. The strip's overflow is left to the
routing stage.
