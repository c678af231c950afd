# emt_part in functional mode
set constraints [file dirname [info script]]

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# The pool holds the scan enable low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.tcl
source $constraints/drivers.tcl
set port_clock clk
source $constraints/ports.tcl
