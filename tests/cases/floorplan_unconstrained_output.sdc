# Fault case: two queue credits lose their output delays, so their ends go unconstrained
unset_output_delay -clock [get_clocks clk] [get_ports {hreq0_credit hreq1_credit}]
