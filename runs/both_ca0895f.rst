Both levels with the placement repair (ca0895f)
===============================================

After the pool needed the stock flow's timing repair behind detailed
placement (``pool_670bed3.rst``), the partition got the same step, since
its only failing end at a6a107f was 13.4 ps short. This run places both
levels from one export of ca0895f::

    make ci-place place-part picture-part equiv-part synth-pool place-pool BUILD=<folder>

The partition's RTL is as at a6a107f (19,839 cells). The repair removed
399 buffers, added 205 and resized 11,494 cells, which took the BIST
compare behind the key-store SRAM from -13.4 ps to a met path and left the
SLVT share at 1.8%::

    u_key.d_differs_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  832.21  788.33   43.88 (MET)

The pool's RTL changed between 670bed3 and ca0895f (the reset bypass and
the FIFO heads). Its own logic is 37,243 cells with 9,314 registers, still
in 32 chains of 290 to 291. Detailed placement left it 147.3 ps short on
the configuration bus to ``u_part7`` again, and the repair closed it::

    u_port1.u_hash_issue.retry_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)  848.06  750.09   97.96 (MET)

==================  ===================  ===================
Figure              emt_part             emt_pool
==================  ===================  ===================
WNS before repair   -13.4 ps             -147.3 ps
WNS after repair    +43.9 ps             +98.0 ps
TNS after repair    0                    0
Hold, ideal clocks  +4.0 ps (both)       +18.3 ps (slow)
SLVT share          1.8%                 12.6%
Area                11,881 um2           188,776 um2
==================  ===================  ===================

The partition's hold figure is the worst over the slow and fast corners;
the pool's was read at the slow corner alone. Both are with ideal clocks
and say little before the tree is built. The pool's figures rest on the
partition's abstract and the register file's typical view, so they are
estimates. The picture ``emt_part_placed.png`` is redrawn from this run.

The CI checks of the pool still report the first stages of its two reset
synchronizers as unconstrained under the router's timer, while sign-off's
early run of the same constraints passes them. That difference is not
settled here, and ``make check-pool`` fails on it.

Routability was looked at once, outside the flow's targets, by a global
route of each placed database in a session of the router with the
platform's layer adjustments (no clock tree yet). The partition routed on
M2 to M6 with no overflow and 17.9% of the tracks used::

    Total          2092611        373625           17.85%             0 /  0 /  0

The pool, on M2 to M7, ended with 45 gcell edges over, 33 of them on M6,
around the strip just below the register files::

    Total         13951156       1735220           12.44%             3 /  2 / 45
    Tightest area (45.6, 346.6) (47.9, 348.8) um: 105% of what detailed routing can fill; 0.3% of the die is above 100%.

The pool's overflow is small but real, and is left to the routing stage.
