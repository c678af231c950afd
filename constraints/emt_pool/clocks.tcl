# Core and ring clocks, defined in every mode
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
