# Flow settings of emt_part from the clock tree on

# Clock tree. The SRAM clock pins are tapped from the register tree ahead of
# the registers that launch into them, by TAP_LEAD taken midway between early
# and late arrival. Hold at the SRAM inputs then needs buffers on some bus
# bits, which the repair below adds. Each SRAM's clock gate stands beside its
# clock pin (25 fF), sized as a tap buffer, and is fed from the tree by a
# small buffer beside the tree cell that it taps, so the tree carries one
# small input per tap and no long wire. The two SRAMs at the right end lie 40 um beyond the last tree
# cell, and their long feed wires come out 20 to 36 ps ahead once routed.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_taps.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export TAP_MACROS = fakeram_256x128
export TAP_MACRO_PINS = clk
export TAP_LEAD = 21
export TAP_SCENE = slow
export TAP_BUFFER = BUFx12f_ASAP7_75t_SL
export TAP_GATE_CELL = ICGx4_ASAP7_75t_SL
export TAP_FEED_BUFFER = BUFx4f_ASAP7_75t_SL
export TAP_REACH = 60
export TAP_PLACE = tree
export TAP_ROUNDS = 4
export TAP_TOLERANCE = 3
export TAP_TRIES = 30

# The tree is built of SLVT buffers. On the placed design they bring the
# registers' mean clock arrival from 231 to 181 ps after the tree step (SS,
# late derate), which keeps the partition within its share of the insertion
# limit.
export CTS_ARGS = -repair_clock_nets -max_skew 25 \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1

# Repair at both corners. The pool's flat timing reads hold inside the
# partition 4 to 6 ps worse than the partition alone, so hold keeps 5 ps.
export HOLD_SLACK_MARGIN = 5
