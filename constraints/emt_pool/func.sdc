# emt_pool in functional mode
set constraints [file dirname [info script]]

source $constraints/clocks.tcl

# Test controls
# Functional operation holds test_mode low, so every group takes clk through
# its open gate, the resets come from their synchronizers and scan_en is ignored.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Ring clock mux
# The ring domain takes ring_clk here. The mux's shift input stays in the
# timer's clock network despite the select, so its arc is cut.
set_disable_timing -from B1 -to Y [get_cells u_clock_ctrl.u_ring_mux.u_and_or]

source $constraints/derates.tcl
source $constraints/resets.tcl

set lookup_clock clk
set ring_port_clock ring_clk
set scan_clocks {clk clk clk clk}
set scan_in_min 0
set scan_in_max 200
set scan_out_max 200
source $constraints/ports.tcl

source $constraints/crossings.tcl
