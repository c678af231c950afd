# emt_pool in scan shift
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# Test controls
# Shift runs with test_mode and scan_en high. The tester holds both resets
# inactive through shift and capture, so their scan bypass is static.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Internal scan enable
# Shift is the steady state of scan, in which every flop and partition takes
# its scan input. scan_enable_int comes from a register on clk, whose edges
# lie far from any shift clock edge, so it is held at its loads here. Its
# edges into and out of shift are timed on clk in capture.
set_case_analysis 1 [get_pins {*/SE u_part*/scan_en}]

# Clock controller
# While a shift round runs, the muxes take the divider and the gates are held
# open. Held here on the muxes' own select pins because the select is a
# register output.
set_case_analysis 1 [get_pins {u_clock_ctrl.u_*mux*.u_and_or/B2 u_clock_ctrl.u_*mux*.u_select_inv/A}]
set_case_analysis 1 [get_pins {u_clock_ctrl.u_core_gate.u_cell/SE u_clock_ctrl.u_ring_gate.u_cell/SE}]

# Shift clocks
# Each is made on its group mux's output, after the divider flop, and group N
# rises two clk cycles after group N-1. The ring domain takes shift_clk0.
create_generated_clock -name shift_clk0 -source [get_ports clk] -edges {1 9 17} \
  [get_pins u_clock_ctrl.u_shift_mux0.u_and_or/Y]
create_generated_clock -name shift_clk1 -source [get_ports clk] -edges {5 13 21} \
  [get_pins u_clock_ctrl.u_group_mux1.u_and_or/Y]
create_generated_clock -name shift_clk2 -source [get_ports clk] -edges {9 17 25} \
  [get_pins u_clock_ctrl.u_group_mux2.u_and_or/Y]
create_generated_clock -name shift_clk3 -source [get_ports clk] -edges {13 21 29} \
  [get_pins u_clock_ctrl.u_group_mux3.u_and_or/Y]
set_clock_uncertainty -setup 27 [get_clocks shift_clk*]
set_clock_uncertainty -hold 8 [get_clocks shift_clk*]

# Ring clock mux
# The ring domain takes shift_clk0 here. The mux's ring_clk input stays in the
# timer's clock network despite the select, so its arc is cut.
set_disable_timing -from A1 -to Y [get_cells u_clock_ctrl.u_ring_mux.u_and_or]

source $constraints/derates.tcl

# The tester drives a group's scan inputs and strobes its outputs at the
# group's falling shift clock edge, half a period after the rise. Inputs may
# change from a quarter period on.
set lookup_clock shift_clk0
set ring_port_clock shift_clk0
set scan_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set scan_in_min 1818
set scan_in_max 3636
set scan_out_max 3636
source $constraints/ports.tcl
