# Synthesis of one level, run as: gatesyn tools/synth.tcl (settings come from tools.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries, macros last
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# Design
set boxes {}
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$module ne ""} {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$boxes {*}$::env(SYNTH_RTL)

# Sign-off pairs registers by name with the RTL and cannot follow merged or
# inverted ones, so every register is kept as written and in its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -format end > $out/worst_ends.rpt
report_checks -path_count 5 > $out/worst_paths.rpt
