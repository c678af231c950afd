# emt_part for synthesis and layout
set constraints [file dirname [info script]]

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test_mode and scan_en are left free here, so that shift paths are timed at
# the core clock and get hold repair. The sign-off modes hold them by case analysis.

source $constraints/derates.tcl
source $constraints/drivers.tcl
set port_clock clk
source $constraints/ports.tcl
