# emt_part for writing its timing views, as flow.sdc without port drivers
set constraints [file dirname [info script]]

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source $constraints/derates.tcl
set port_clock clk
source $constraints/ports.tcl
