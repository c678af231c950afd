Clocking and test modes
=======================

The clock controller (``u_clock_ctrl``, module ``emt_clock_ctrl``) drives
four group clocks and the ring node's clock. In functional operation every
group runs on ``clk`` and the ring node on ``ring_clk``. For scan it divides
``clk`` by 8 into four shift clocks, one per group, each two ``clk`` cycles
behind the one before, so that only a quarter of the chains switch at any
edge. For capture it passes ``clk`` through one gate and ``ring_clk`` through
another, and each gate lets through at most two pulses that a scan-loaded
sequencer allows.

=====  ===============================  ==============  ===========  ============
Group  Clocks                           ``func``        ``shift``    ``capture``
=====  ===============================  ==============  ===========  ============
0      top logic, ``u_part0``,          ``clk``         shift_clk0   gated ``clk``
       ``u_part1``
1      ``u_part2``, ``u_part3``         ``clk``         shift_clk1   gated ``clk``
2      ``u_part4``, ``u_part5``         ``clk``         shift_clk2   gated ``clk``
3      ``u_part6``, ``u_part7``         ``clk``         shift_clk3   gated ``clk``
ring   ring node                        ``ring_clk``    shift_clk0   gated ``ring_clk``
=====  ===============================  ==============  ===========  ============

Functional mode
---------------

With ``test_mode`` at 0 the controller ignores ``scan_en``, both gates are
held open, ``scan_enable_int`` is 0 and every group clock is ``clk``. The
controller has no reset. Its state clears on every ``clk`` edge at which
``test_mode`` is 0, so a test program starts with at least one such edge and
raises ``test_mode`` while ``scan_en`` is low. ``test_mode`` reaches each
gate by two paths, the mux select and the gate's test enable, so a change of
it can give a group a short pulse. It is meant to be static, and the design
is reset after it changes.

In ``shift`` and ``capture`` the resets bypass their synchronizers:
``rst_n`` drives the partitions' and the top's core reset directly, and
``ring_rst_n`` the ring node's.

Scan groups
-----------

Every chain stays within one group and shifts on that group's clock.

=====  ============  ====================================================
Group  Shift clock   Scan ports
=====  ============  ====================================================
0      shift_clk0    ``scan_in[31:0]``, ``scan_out[31:0]`` (the top and
                     the ring node), ``pscan_in/pscan_out[47:0]``
1      shift_clk1    ``pscan_in/pscan_out[95:48]``
2      shift_clk2    ``pscan_in/pscan_out[143:96]``
3      shift_clk3    ``pscan_in/pscan_out[191:144]``
=====  ============  ====================================================

Partition ``P`` uses bits ``24*P+23`` to ``24*P`` and belongs to group
``P/2``.

Shift
-----

``scan_en`` is sampled on the rising edge of ``clk``. We count edges from
edge S, the first edge at which ``scan_en`` is sampled high with
``test_mode`` at 1. One shift of every chain is a round, in which each shift
clock rises once. Each shift clock is high for four ``clk`` cycles and low
for four.

==============  ===================================================
``clk`` edge    Event
==============  ===================================================
S               ``scan_en`` sampled high
S+1             ``scan_enable_int`` rises
S+1 to S+2      groups switch to their shift clocks (falling edge)
S+4+8r          shift_clk0 rises in round r (r = 0, 1, ...)
S+6+8r          shift_clk1 rises
S+8+8r          shift_clk2 rises, shift_clk0 falls
S+10+8r         shift_clk3 rises, shift_clk1 falls
S+12+8r         shift_clk2 falls
S+14+8r         shift_clk3 falls
==============  ===================================================

Round r takes place only if ``scan_en`` was sampled high at edge S+2+8r. A
round that has started always completes in all four groups, so every chain
shifts the same number of times. To shift every chain n times, hold
``scan_en`` high for 8n cycles (sampled high at S to S+8n-1) and then low.
The first low sample may fall anywhere from S+8n-5 to S+8n+2 with the same
result.

A group's scan inputs are captured at the rising edges of its shift clock,
and its scan outputs change just after them. A tester that drives inputs and
strobes outputs at the group's falling shift-clock edges, and applies the
first bit before ``scan_en`` rises, is half a round away from every capturing
edge.

Capture
-------

After n rounds, shift_clk3 falls for the last time at edge F = S+8n+6. The
controller then runs the capture sequence at fixed offsets from F:

==============  ===================================================
``clk`` edge    Event
==============  ===================================================
F               shift_clk3 falls after the last round
F+1             ``scan_enable_int`` falls
F+3 to F+4      groups switch back to the core gate (falling edge)
F+4             first capture pulse, if sequencer bit 0 is 1
F+5             second capture pulse, if sequencer bit 1 is 1
F+6             ``scan_en`` may be sampled high again from here
==============  ===================================================

For n = 3, F is S+30 and the capture pulses come at S+34 and S+35. The
pulses reach every group at once. The internal scan enable leads the first
shift edge by three ``clk`` cycles, stays high five cycles after the last
rising edge of shift_clk3, and falls three cycles before the first capture
pulse.

Each sequencer is two flops on the top's chains (``core_sequence_q`` and
``ring_sequence_q`` in ``u_clock_ctrl``), loaded by the shift like any other
flop. In capture they shift towards bit 0 and take in zeros, so a gate passes
at most two pulses whatever the tester does.

=============  ===========================================
Bits [1:0]     Pulses
=============  ===========================================
00             none
01             first only
10             second only
11             both
=============  ===========================================

The ring domain's gate passes the first and second rising edges of
``ring_clk`` after the switch at F+3 to F+4, as ``ring_sequence_q`` allows.
Its clock mux switches on the falling edge of ``clk`` without reference to
``ring_clk``, so the tester must hold ``ring_clk`` low until the select has
reached the mux and the gate.

Ring clock in test mode
-----------------------

``shift_select_q`` sits beside the ``clk`` pin, and the ring mux and the ring
gate sit at the south edge. On the pool of 92be879's flow with its ECO round
(build of 0dd4569), ``make check-ring-select`` at d7ccfd8 times the select
to them at 838.8 ps after the falling edge at F+3.5 at the slow corner and
448.7 ps at the fast corner, counted from the ``clk`` pin with the flop's
clock arrival (doc/checks.rst). So the earliest safe ``ring_clk`` rise is
F+4.42. We add one ``clk`` cycle of margin, because ``ring_clk`` comes from a
tester channel that is asynchronous to ``clk``, and round up to the next
``clk`` edge::

    N = ceil(3.5 + (838.8 + 909) / 909) = ceil(5.42) = 6

In test mode the tester holds ``ring_clk`` low from before ``scan_en`` rises.
After ``scan_en`` falls, the first ``ring_clk`` rise comes no earlier than
edge F+6, and ``ring_clk`` may pulse only between F+6 and the next rise of
``scan_en``. For n = 3 that is S+36. ``make check-ring-select`` fails if the
ring mux or gate settles later than the 1,363.5 ps that F+6 leaves after the
margin.

On that layout the same flight was too long for the ``clk`` side. At the
slow corner the select reached every mux and gate of the controller 140 to
217 ps after the ``clk`` rise at F+4, so the first capture pulse would have
reached the groups late and short. The cause was the placement of the
select's AND with ``test_mode``, 146 um from the flop, on a path that no mode
times (doc/design_review.rst, row 27). From 72063f6 on, the select's gates
stand beside the ``clk`` pin, and the ring mux's select and the ring gate's
test enable run south over chains of trunk buffers. The selects then reach
the ``clk`` side's muxes 191 to 282 ps ahead of the F+4 rise at SS, and the
ring mux and gate settle at 477.3 ps, so F+6 keeps its margin.

Clock cells and constraint points
---------------------------------

The kit has no mux cell, so each clock mux (``emt_clock_mux``) is an AND-OR
cell ``AO22x2_ASAP7_75t_R`` (``u_and_or``) with an inverter on the select
(``u_select_inv``). We instantiate both cells, rather than leave a mux to
synthesis, so that the generated clocks and the case analysis sit on fixed
pins. Each gate (``emt_clock_gate``) is an ``ICGx1_ASAP7_75t_R``
(``u_cell``). Every select and gate enable changes on the falling edge of
``clk`` (flop ``shift_select_q``), while ``clk``, the gated clock and every
divider output are low, so no group sees a runt pulse.

The shift clocks come from the divider flops ``phase_q[0]``, ``phase_q[2]``,
``phase_q[4]`` and ``phase_q[6]`` and are defined on the mux outputs, never on
a flop pin. The edge numbers count both edges of ``clk``, as ``-edges``
does, so its rising edges are 1, 3, 5 and so on.

=====================================  ============  ================
Pin (under ``u_clock_ctrl``)           Clock         ``-edges`` on clk
=====================================  ============  ================
``u_shift_mux0/u_and_or/Y``            shift_clk0    1 9 17
``u_group_mux1/u_and_or/Y``            shift_clk1    5 13 21
``u_group_mux2/u_and_or/Y``            shift_clk2    9 17 25
``u_group_mux3/u_and_or/Y``            shift_clk3    13 21 29
=====================================  ============  ================

shift_clk0 also reaches group 0 through ``u_core_gate`` and the ring node
through ``u_ring_mux`` and ``u_ring_gate``, so it needs no second definition.
Group 0 has no mux of its own and is the output of ``u_core_gate``, so its
path has one mux fewer than groups 1 to 3, which the clock tree balances.

Case analysis holds the selects and the gates' test enables in each mode:

=================================================  ======  =======  =========
Pins (every mux: ``u_select_inv/A``,               func    shift    capture
``u_and_or/B2``; gates: ``u_cell/SE``)
=================================================  ======  =======  =========
Mux selects (``u_shift_mux0``, ``u_group_mux1``    0       1        0
to ``u_group_mux3``, ``u_ring_mux``)
Gate test enables (``u_core_gate``,                1       1        0
``u_ring_gate``)
=================================================  ======  =======  =========

The controller's own flops run on the free ``clk`` and stay off the chains:
``scan_request_q``, ``running_q``, ``count_q``, ``phase_q``,
``scan_enable_q``, ``tail_q``, the falling-edge ``shift_select_q`` and
``scan_enable_out_q``. The two sequencers are on the chains,
``core_sequence_q`` behind ``u_shift_mux0`` and ``ring_sequence_q`` behind
``u_ring_mux``. The core sequencer hangs on a delayed branch of its own,
like ``scan_enable_out_q``, because it sits on the top's chains with the
balanced registers. The ring sequencer is clocked from the unpadded root
beside its gate, so it ends its chain: a link out of it into a register
clocked 250 ps later would miss hold in shift, while the link into it from
the register before gains that time.

Two registers hold the internal scan enable, with the same input
(``shift_busy``) and the same clear while ``test_mode`` is 0, so both rise
at S+1 and fall at F+1.

======================  ==================================================
Register                Loads
======================  ==================================================
``scan_enable_q``       ``tail_q`` and the next value of ``shift_select_q``
``scan_enable_out_q``   ``scan_enable_int``: every scan flop's ``SE`` and
                        every partition's ``scan_en``
======================  ==================================================

The layout clocks the divider and its control registers from a root beside
the ``clk`` pin, without the delay that balances the rest of the pool, so
that the shift clocks start early. ``scan_enable_out_q`` must stay
on the balanced tree with the registers that it launches to, or every scan
enable would change early by the difference and lose that much hold.
Synthesis keeps the two registers apart because every register is kept as
written (``tools/README.rst``), and the synthesized netlist holds both
(``runs/pool_rtl_fec4d25.rst``).

The first stage of every synchronizer (``*meta_q``) stays a plain flop, off
the chains, so that it feeds only its second stage and takes no scan data
from the other domain. The ring domain's flops, those behind ``u_ring_mux``,
form the last of the top's 32 chains on their own, so that no chain link
joins ``clk`` and ``ring_clk`` outside shift.

Clock-domain crossings
----------------------

The core and ring domains meet only in the register ring's handshake, and
both resets enter through synchronizers. In ``shift`` both domains run on
shift_clk0, so these paths are then synchronous.

==============================  ==============================  ===============================================
Signal                          Scheme                          Where and why
==============================  ==============================  ===============================================
``xreq`` ring to core           synchronizer                    ``u_cfg_master/u_request_sync`` bit 0
``xaddr``, ``xwrite``,          qualified by ``xreq``           held while ``xreq`` is high, taken by the core
``xwdata`` ring to core                                         once its synchronized request is high
``xack`` core to ring           synchronizer                    ``u_ring_node/u_sync`` bit 1
``xrdata``, ``xstatus`` core    qualified by ``xack``           held while ``xack`` is high, taken by the ring
to ring                                                         node once its synchronized acknowledge is high
``xreset`` core to ring         synchronizer                    ``u_ring_node/u_sync`` bit 0, the core's reset
                                                                notice (``u_cfg_master.reset_notice_q``)
``xreset_ack`` ring to core     synchronizer                    ``u_cfg_master/u_request_sync`` bit 1, the ring
                                                                node's echo of the notice (``reset_ack_q``)
``xring_up`` ring to core       synchronizer                    ``u_cfg_master/u_request_sync`` bit 2, low
                                                                while the ring node is in reset (``ring_up_q``)
``rst_n`` port to ``clk``       reset, ``func`` only            ``u_reset_ctrl/u_core_sync``, then stretched
``ring_rst_n`` port to          reset, ``func`` only            ``u_reset_ctrl/u_ring_sync``
``ring_clk``
``rst_n``, ``ring_rst_n`` in    other, ``shift`` and            the scan bypass drives the reset nets
test modes                      ``capture``                     straight from the ports
``shift_select_q`` to the       static                          the ring mux select and the ring gate's test
ring domain                                                     enable; held by ``test_mode`` = 0 in ``func``,
                                                                and in test modes changed only while
                                                                ``ring_clk`` is held low, until F+6
``scan_enable_int`` to the      static                          changes only in ``shift``, when the ring
ring node's scan enables                                        node runs on shift_clk0
==============================  ==============================  ===============================================

The handshake is four-phase. The ring half raises ``xreq`` only while the
synchronized ``xack`` is low and the synchronized ``xreset`` is low, and the
core half takes a request only after it has seen ``xreq`` low since its last
request. A core reset raises ``xreset``, and the core half takes no request
until the ring half has echoed the notice on ``xreset_ack``, the notice has
fallen after the reset and the echo has fallen too ("Crossing to the core"
in doc/interface.rst). If ``xreq`` falls while the core is still working on
it (a ring reset), the core finishes the access and sends no acknowledge.
The handshake synchronizers, the notice and its echo run through both
resets, so each half sees the other's real state as soon as its reset ends.
The core half's link state and the notice have no reset value either. A
core reset that sees ``xring_up`` low raises the notice whatever the link
state was, and with the echo low it raises it at once, so after both resets
every register of the crossing is known, in a four-state simulation too.
