# Flow settings of emt_part from the clock tree on

# Clock tree. The SRAM clock pins are tapped from the register tree about
# 40 ps ahead of the registers that launch into them, so that their 50 ps
# hold is met without buffers on the SRAM buses.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_taps.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export TAP_MACROS = fakeram_256x128
export TAP_MACRO_PINS = clk
export TAP_LEAD = 40
export TAP_SCENE = slow
export TAP_BUFFER = BUFx12f_ASAP7_75t_L
export TAP_REACH = 50
export CTS_ARGS = -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1

# Repair at both corners. The pool's flat timing reads hold inside the
# partition 4 to 6 ps worse than the partition alone, so hold keeps 5 ps.
export HOLD_SLACK_MARGIN = 5
