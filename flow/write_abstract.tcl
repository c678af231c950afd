# Abstract of a level: LEF and one corner's Liberty view

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# A routed partition is timed on its extracted parasitics and built tree, a
# placed one on placement estimates with ideal clocks.
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Each corner is written in a session of its own. With both corners loaded,
# the fast view takes the slow clock-to-output and hides hold misses at the
# pool. The model must not carry the clock's source latency either.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
