# emt_part in at-speed capture
set constraints [file dirname [info script]]

# Core clock, pulsed by the pool's capture gate
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Capture takes the functional input of every flop, so the scan enable is low.
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.tcl
source $constraints/drivers.tcl
set port_clock clk
source $constraints/ports.tcl
