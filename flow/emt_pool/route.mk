# Flow settings of emt_pool from the clock tree on

# Clock tree. The tree builder makes the top's own tree from a root buffer
# beside the group 0 clock gate. Each partition gets a buffered trunk of its
# own from its group's source, and the trunk step brings every partition's
# clk pin to the arrival of the latest one. The register files' clock gates
# are tapped from the register tree as the partition's SRAM gates are.
export PRE_CTS_TCL = $(POOL_FLOW)/clock_roots.tcl
export GROUP_SOURCE = u_clock_ctrl.u_core_gate.u_cell/GCLK
export GROUP_MUXES = u_clock_ctrl.u_group_mux*
export GROUP_SOURCE_CELL = ICGx5_ASAP7_75t_SL
export GROUP_SOURCE_INPUT = CLK
export CLOCK_PORT = clk
export CLOCK_CELLS = u_clock_ctrl.u_shift_mux0.* u_clock_ctrl.u_group_mux* u_clock_ctrl.u_core_gate.* u_clock_ctrl.core_sequence_q*
export DIVIDER_MUX_PINS = u_clock_ctrl.u_shift_mux0.u_and_or/B1 u_clock_ctrl.u_group_mux*.u_and_or/B1
export DIVIDER_FLOP_CELL = DFFHQNx3_ASAP7_75t_SL
export DIVIDER_INVERTER_CELL = INVx8_ASAP7_75t_SL
export DIVIDER_CELLS = u_clock_ctrl.scan_request_q* u_clock_ctrl.running_q* u_clock_ctrl.count_q* u_clock_ctrl.phase_q* \
  u_clock_ctrl.tail_q* u_clock_ctrl.scan_enable_q* u_clock_ctrl.shift_select_q*
export CLOCK_CELLS_OFFSET = 3
export SELECT_REGISTER = u_clock_ctrl.shift_select_q*
export RING_SELECT_PINS = u_clock_ctrl.u_ring_mux.u_select_inv/A u_clock_ctrl.u_ring_mux.u_and_or/B2
export RING_ENABLE_PINS = u_clock_ctrl.u_ring_gate.u_cell/SE
export CLOCK_MUX_CELLS = u_clock_ctrl.u_*mux*.u_and_or
export CLOCK_MUX_CELL = AO22x2_ASAP7_75t_SL
export RING_CLOCK_PORT = ring_clk
export RING_CLOCK_CELLS = u_clock_ctrl.u_ring_mux.* u_clock_ctrl.u_ring_gate.* u_clock_ctrl.ring_sequence_q*
export RING_GATE = u_clock_ctrl.u_ring_gate.u_cell
export RING_SOURCE = u_clock_ctrl.u_ring_mux.u_and_or/Y
export TRUNK_SPACING = 100
export TRUNK_WIRE_RC = 0.01253 0.185
export TRUNK_NDR_LAYERS = M6:M7
export TRUNK_CLOCK_LAYERS = M6-M7
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export TREE_TCL = $(POOL_FLOW)/balance.tcl
export TRUNK_PINS = u_part*/clk
export TOP_ROOT_PIN = top_clock_root/A
export TOP_ROOT_TRIM = -65
export TRUNK_EXTRA_PINS = u_clock_ctrl.u_ring_mux.u_and_or/B1
export RING_MUX_CLOCK_PIN = A1
export SCAN_ENABLE_CELLS = u_clock_ctrl.scan_enable_out_q*
export SEQUENCER_CELLS = u_clock_ctrl.core_sequence_q*
export SEQUENCER_CLOCK_PIN = CLK
# Measured on the routed layout of 27bb6c4: the sequencers at 510.6 ps against
# an aim of 470.8 ps (router's extraction, slow corner)
export SEQUENCER_TRIM = -40
export TRUNK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export TRUNK_BUFFERS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TAP_MACROS = fakeregfile_64x64
export TAP_MACRO_PINS = rclk wclk
export TAP_LEAD = 10
export TAP_SCENE = slow
export TAP_BUFFER = BUFx12f_ASAP7_75t_L
export TAP_GATE_CELL = ICGx4_ASAP7_75t_L
export TAP_REACH = 50
export CTS_ARGS = -repair_clock_nets -max_skew 25 -no_tree_balance
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_hook.tcl
