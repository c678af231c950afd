# Flat timing of the pool, with every partition linked from its own netlist

source [file join [file dirname [info script]] flat_design.tcl]

# Every driver with a load must have parasitics. Tie cells and the unused
# outputs of adders have none and are passed over.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "unparsed line of the annotation report: $line"
  }
  if {[string match "TIE*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend missing $name
  }
}
puts "parasitics: [llength $missing] loaded drivers without parasitics"
if {[llength $missing] > 0} {
  error "no parasitics on [lrange $missing 0 9]"
}

# A built tree is timed as it stands. The port budgets count from the pool register nearest the mean clock arrival of
# the pool's own registers, as in sign-off's run of the pool with the
# partitions as blocks. Counted over all registers of the flat design, the
# partitions' earlier registers moved the reference by about 40 ps and read
# hold misses on the lookup ports that are not there.
proc port_reference {clock} {
  set_propagated_clock [all_clocks]
  set arrivals {}
  set index 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match "u_part*" [get_full_name $pin]] || [incr index] % 4 != 0} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      lappend arrivals [list [expr {($early + $late) / 2.0}] $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
  set best [lindex [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
  }]] 0]
  puts [format "port reference of %s: %s, %.1f ps from the mean of %d pool registers" \
    $clock [get_full_name [lindex $best 1]] [lindex $best 0] [llength $arrivals]]
  return [list -clock $clock -reference_pin [lindex $best 1]]
}

set ::clock_tree_built $::env(CHECK_CLOCK_TREE_BUILT)
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The partition's SRAMs take the partition's own wider derate
source $::env(CHECK_PART_DERATES)
if {$::env(CHECK_EXTRA_SDC) ne ""} {
  source $::env(CHECK_EXTRA_SDC)
}

proc slack_value {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} $text -> value]} {
    error "unparsed: $command gave '$text'"
  }
  return $value
}

set setup_wns [slack_value {report_worst_slack -max -digits 1}]
set setup_tns [slack_value {report_tns -max -digits 1}]
set hold_wns [slack_value {report_worst_slack -min -digits 1}]
set hold_tns [slack_value {report_tns -min -digits 1}]

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

set verdict pass
if {$setup_wns < 0 || $hold_wns < 0} {
  set verdict FAIL
}
puts "FLAT $::env(CHECK_MODE) $::env(CHECK_CORNER) setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns $verdict"
if {$verdict ne "pass"} {
  error "flat timing: negative slack in $::env(CHECK_MODE) at the $::env(CHECK_CORNER) corner"
}
