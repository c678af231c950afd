Pool routed with the grid of 9291f54, and its ECO rounds (1a098e0, 20d06f5)
============================================================================

The layout
----------

``make gds-pool`` at 9291f54 (M7 straps every 5.4 um, M8 every 8 um; the
rest as at b7f9ddb), eight threads. A second build from an emptied results
folder gave the same DEF (sha256 ff04d537...). The flow's final report read
setup -27.1 ps; global route overflowed 51 gcell edges (M6 35) where b7f9ddb
overflowed 91, and the detailed router ended with 0 violations. The tightest
spot is still beside the register files.

Sign-off's timing of that layout (``--only parasitics`` into
``build/flow/emt_pool/eco-parasitics``, endpoint slacks from its
``timing/MODE/CORNER/sta.tsv``):

=============  ==================  ==================
Mode, corner   setup               hold
=============  ==================  ==================
func SS        -25.3 ps, 9 ends    +19.6 ps
func FF        +202.1 ps           +5.5 ps
shift SS       +339.7 ps           -55.4 ps, 7 ends
shift FF       +352.8 ps           -17.1 ps, 2 ends
=============  ==================  ==================

Every hold miss lies on the ring node's crossing into the core
(``u_ring_node.request_q`` to ``u_cfg_master.u_request_sync.meta_q``, and
``u_ring_node.wdata_q`` to ``u_cfg_master.access_wdata_q``), which in shift
runs on one shift clock at both ends.

ECO rounds that failed
----------------------

* A pre-edit that took four delay steps off the controller's clock root,
  for a scan-enable path to ``u_part7`` that the router's timer found 50 ps
  short, then a round with both corners: the router's hold repair found 446
  ends short and put in 1,060 buffers; its own estimate after was setup
  -86 ps. Sign-off timed that path as met on this layout (+0.03 ps), so the
  edit was taken out.
* The same round without the edit: 407 ends, 1,187 hold buffers, setup
  -112.9 ps by the round's own estimate.
* A round with the slow corner for setup and then one with the fast corner
  alone for hold: 397 ends, 1,544 hold buffers. Sign-off then read setup
  -167.2 ps at 339 ends, on the key register files' write data from the
  lookup ports (``build/signoff/pool-v10``), while its hold met everywhere.

The router's timer, with the pool's divided and muxed clocks, finds
hundreds of hold misses that sign-off, which times one corner per session,
does not, and buffers on the ports' paths to the register files then break
their setup, which had been met to within 3 ps.

The round kept (1a098e0)
------------------------

``make eco-pool`` now loads the slow corner alone, repairs setup, and puts
chains of BUFx2 ahead of the 20 endpoints that sign-off's run reads below
the 5 ps hold margin (``flow/eco_hold_ends.tcl``), each only where its
setup slack covers the delay twice. 49 nets were routed again. Sign-off
(``--only slack,electrical,power,ir,routing`` into
``build/signoff/pool-v10b``):

=============  ==================  ==================
Mode, corner   setup               hold
=============  ==================  ==================
func SS        -25.1 ps, 8 ends    +19.6 ps
func FF        +202.0 ps           +5.7 ps
shift SS       +339.7 ps           +5.4 ps
shift FF       +352.8 ps           +6.4 ps
=============  ==================  ==================

The eight setup misses:

========================================================  ============================================  =========
End                                                       Start                                         Slack
========================================================  ============================================  =========
``u_clock_ctrl.u_core_gate.u_cell/ENA``                   ``u_clock_ctrl.core_sequence_q[0]``           -25.1 ps
``u_part7/cfg_wdata[22]``                                 ``u_cfg_master.cfg_wdata_q[22]``              -7.9 ps
``u_port0.u_key_low.u_macro/wdata_in[24]`` and five more  ``lkp0_key[...]``                             -2.0 ps
========================================================  ============================================  =========

The first is the capture sequencer's enable into the core clock gate: the
sequencer's register stands on a branch padded by 24 delay steps to the
top's registers, while the gate's clock comes straight from ``clk``, so the
path has about 330 ps; the repair could not shorten it. The others are
wire-bound paths to the far partition and to the register files.

The second round (20d06f5)
--------------------------

``make eco-pool`` again, on sign-off's run of the first round's layout
(``build/signoff/pool-v10b``), with ``flow/emt_pool/eco_sequencer.tcl``:
the sequencer register's other paths had +258 ps of setup or more and its
chain link +67 ps (fast) and +124 ps (slow) of hold, so two of its 24 delay
steps (about 26 ps each at the slow corner) were taken off. No endpoint was
short of hold, the setup repair changed nothing, and one net was routed
again. Sign-off (``--only slack,electrical,routing`` into
``build/signoff/pool-v10c``):

=============  ==================  ==================
Mode, corner   setup               hold
=============  ==================  ==================
func SS        -7.9 ps, 8 ends     +19.6 ps
func FF        +201.8 ps           +5.6 ps
shift SS       +339.7 ps           +5.4 ps
shift FF       +352.8 ps           +6.4 ps
=============  ==================  ==================

Capture gives the figures of func. The gate's enable now has +25.1 ps. The
eight misses, 16.7 ps in all: ``u_cfg_master.cfg_wdata_q[22]`` to
``u_part7/cfg_wdata[22]`` (-7.9 ps), the far partition's configuration
input, and ``lkp0_key`` bits 24, 14, 35, 61, 2, 6 and 63 to
``u_port0.u_key_low.u_macro/wdata_in`` (-2.6 to -0.1 ps), port paths that
carry the hold buffers which the register file's hold time needs. Electrical
passed (19 of 19).

IR drop
-------

Sign-off's ir check, now counting each partition at its own 53.47 mW, read
1.97% on VDD at ``u_part3`` (170.21, 389.45) and 1.53% on VSS at
``u_part5``, against 1.8% (``build/signoff/pool-v10``, the layout with the
1,544 hold buffers; the grid is the same). Its current file shows each
partition's 76 mA entering at one point of its M6 pin shapes, with 8 mV
across the first 4 um of shape. ``make check-pool-ir``, which spreads each
partition's current over its pins, read 1.19% and 1.43%, at the register
files (``doc/checks.rst``).
