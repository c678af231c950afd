# emt_part in scan shift
set constraints [file dirname [info script]]

# Shift clock, the core clock divided by eight in the pool, on the same port
create_clock -name shift_clk -period 7273 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# Scan enable
# Shift takes the scan input of every flop, so the scan enable is high.
set_case_analysis 1 [get_ports scan_en]

source $constraints/derates.tcl
source $constraints/drivers.tcl
set port_clock shift_clk
source $constraints/ports.tcl
