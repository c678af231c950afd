# Netlist and estimated parasitics of a placed level, for the checks before routing

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  set block [ord::get_db_block]
  source $::env(CHECK_EDIT)
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
# Physical cells have no function: taps, and fill and decap in a routed level
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
if {[info exists ::env(CHECK_DEF)]} {
  write_def $::env(CHECK_DEF)
}
