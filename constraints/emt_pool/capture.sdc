# emt_pool in at-speed capture
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# Test controls
# Capture runs with test_mode high and scan_en low. The tester holds both
# resets inactive through shift and capture, so their scan bypass is static.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Clock controller
# Capture pulses come at least three clk cycles after scan_enable_int falls,
# when the shift select is low and the gates follow their sequencers. Held
# here on the muxes' own select pins because the select is a register output.
set_case_analysis 0 [get_pins {u_clock_ctrl.u_*mux*.u_and_or/B2 u_clock_ctrl.u_*mux*.u_select_inv/A}]
set_case_analysis 0 [get_pins {u_clock_ctrl.u_core_gate.u_cell/SE u_clock_ctrl.u_ring_gate.u_cell/SE}]

# Ring clock mux
# The ring domain takes ring_clk here. The mux's shift input stays in the
# timer's clock network despite the select, so its arc is cut.
set_disable_timing -from B1 -to Y [get_cells u_clock_ctrl.u_ring_mux.u_and_or]

source $constraints/derates.tcl

set lookup_clock clk
set ring_port_clock ring_clk
set scan_clocks {clk clk clk clk}
set scan_in_min 0
set scan_in_max 200
set scan_out_max 200
source $constraints/ports.tcl

source $constraints/crossings.tcl
