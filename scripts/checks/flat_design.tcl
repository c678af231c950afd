# The flat pool: every partition linked from its own netlist and extraction

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_PART_NETLIST)
read_verilog $::env(CHECK_POOL_NETLIST)
link_design emt_pool

read_spef $::env(CHECK_POOL_SPEF)
for {set part 0} {$part < 8} {incr part} {
  read_spef -path u_part$part $::env(CHECK_PART_SPEF)
}
