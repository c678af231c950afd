# Asynchronous resets
#
# rst_n and ring_rst_n have no fixed phase to their clocks and go only to the
# first stage of a two-flop synchronizer in functional mode. The paths are
# bounded by one core period, and hold is cut because the release is taken on
# whichever edge sees it.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n}]
