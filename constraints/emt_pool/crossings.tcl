# Ring to core crossing
#
# The ring node and the configuration master exchange a four-phase handshake
# through two-flop synchronizers, and each side holds its bus stable while its
# request or acknowledge is asserted. Every path between the two clocks is
# bounded by one core period, so a held bus has settled before the far side
# sees the synchronized strobe, and hold is cut because the clocks have no
# fixed phase.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan ports of the ring domain's chain
# The scan ports are budgeted on clk at the tree's arrival, which the latency
# option above does not take off, so a bound of one core period could never
# be met. The ring registers take their scan inputs only in shift, where both
# run on shift_clk0, and the scan outputs carry nothing outside shift. Outside
# shift the ports are still bounded by one ring period, so that the crossing
# is held to a limit, and hold is cut as for the other crossings. The chains
# exist only in a layout netlist, whose flops are scan flops.
if {[llength [get_cells -quiet -filter "ref_name =~ SDF*" *]] > 0} {
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks ring_clk]
  set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports scan_out*]
  set_false_path -hold -from [get_ports scan_in*] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_ports scan_out*]
}
