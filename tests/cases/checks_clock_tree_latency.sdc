# Fault case for the clock tree check: 700 ps of source latency ahead of the clk pin
set_clock_latency -source 700 [get_clocks clk]
