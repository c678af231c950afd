# Fault case for flat timing: 200 ps more setup uncertainty on clk than the specification's
set_clock_uncertainty -setup 227 [get_clocks clk]
