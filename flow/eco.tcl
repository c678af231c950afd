# ECO round on a routed level: repair against sign-off's parasitics, reroute what changed

# Every mode at both corners, so that a repair for one mode is timed in the
# others too. A mode is named after its constraints file.
# ECO_CORNERS names the corners loaded: with both in one session a divided
# or muxed clock can take the slow corner's latency at the fast one too, and
# the port budgets, which follow the mean arrival of the registers' clocks
# when the SDC is read, take one corner's figure for both. The repair then
# mends hold misses that sign-off, one corner at a time, does not see. A
# round with the slow corner alone repairs setup; one with the fast corner
# alone repairs hold. Each reads only its corner's Liberty and parasitics.
set corners "slow fast"
if {[info exists ::env(ECO_CORNERS)] && $::env(ECO_CORNERS) ne ""} {
  set corners $::env(ECO_CORNERS)
}
foreach corner $corners {
  foreach lib [expr {$corner eq "slow" ? $::env(ECO_SLOW_LIBS) : $::env(ECO_FAST_LIBS)}] {
    read_liberty $lib
  }
}
read_db $::env(ECO_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's extraction, one file for each corner
foreach corner $corners {
  read_spef -name $corner [expr {$corner eq "slow" ? $::env(ECO_SPEF_SLOW) : $::env(ECO_SPEF_FAST)}]
}

set ::clock_tree_built 1
set modes {}
foreach sdc $::env(ECO_SDC) {
  set mode [file rootname [file tail $sdc]]
  lappend modes $mode
  set_mode $mode
  source $sdc
  set_propagated_clock [all_clocks]
}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [expr {$corner eq "slow" ? $::env(ECO_SLOW_LIBS) : $::env(ECO_FAST_LIBS)}] -spef $corner
  }
}

# Parasitics of another layout leave most drivers partly annotated, and a
# repair on them breaks a good design, so the round stops there.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 100} {
  error "eco: the parasitics do not fit this database\n$annotation"
}

puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells and their places before the repair, to find the nets it touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10
if {$corners eq "slow"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
} elseif {$corners eq "fast"} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
# Edits in files of their own; one may add nets to ::eco_nets to be routed again
set ::eco_nets {}
if {[info exists ::env(ECO_EDITS)]} {
  foreach edits $::env(ECO_EDITS) {
    source $edits
  }
}
# Only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net $::eco_nets {
  if {![dict exists $touched [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

puts "eco: after, on placement estimates for the new wires"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(ECO_OUT)/6_1_fill.odb
set_mode [lindex $modes 0]
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
