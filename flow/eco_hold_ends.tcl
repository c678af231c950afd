# ECO edit: hold buffers at the endpoints that sign-off itself finds short
# of hold, in any mode at any corner.
#
# The router's hold repair, timing the pool's divided and muxed clocks in one
# session, found about 400 endpoints short of hold where sign-off found 16,
# and its buffers then cost the register files' write data 140 ps of setup.
# So the round reads sign-off's own endpoint slacks (timing/MODE/CORNER/
# sta.tsv of the run in ECO_SIGNOFF) and puts a chain of BUFx2 ahead of each
# endpoint below ECO_HOLD_MARGIN, long enough at every corner, as long as
# the endpoint's setup slack in every mode covers the added delay twice over.

# Delay of one BUFx2_ASAP7_75t_R with a short wire, in ns, at the fast end of
# each corner (from sign-off's path reports of the routed pool)
set step_delay {FF 0.011 TT 0.015 SS 0.022}
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) / 1000.0}]

# Ports that ECO_PORT_HOLD_PATTERN matches are repaired to ECO_PORT_HOLD_MARGIN
# instead. The flat check times a port against a reference register of its
# own, which can stand later on the clock than sign-off's (doc/checks.rst).
set ::eco_hold_margin $hold_margin
set ::eco_port_pattern [expr {[info exists ::env(ECO_PORT_HOLD_PATTERN)] ? $::env(ECO_PORT_HOLD_PATTERN) : ""}]
set ::eco_port_margin $hold_margin
if {$::eco_port_pattern ne ""} {
  set ::eco_port_margin [expr {$::env(ECO_PORT_HOLD_MARGIN) / 1000.0}]
}

proc end_margin {end} {
  if {$::eco_port_pattern ne "" && [string match $::eco_port_pattern $end]} {
    return $::eco_port_margin
  }
  return $::eco_hold_margin
}

set need {}
set setup_slack {}
foreach tsv [glob -nocomplain $::env(ECO_SIGNOFF)/timing/*/*/sta.tsv] {
  set corner [file tail [file dirname $tsv]]
  if {![dict exists $step_delay $corner]} {
    error "eco: no step delay for corner $corner ($tsv)"
  }
  set file [open $tsv]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side check - slack end
    if {$side eq "max"} {
      if {![dict exists $setup_slack $end] || $slack < [dict get $setup_slack $end]} {
        dict set setup_slack $end $slack
      }
    } elseif {$slack < [end_margin $end]} {
      set steps [expr {int(ceil(([end_margin $end] - $slack) / [dict get $step_delay $corner]))}]
      if {![dict exists $need $end] || $steps > [dict get $need $end]} {
        dict set need $end $steps
      }
    }
  }
  close $file
}
if {[llength [glob -nocomplain $::env(ECO_SIGNOFF)/timing/*/*/sta.tsv]] == 0} {
  error "eco: no sign-off endpoint slacks in $::env(ECO_SIGNOFF)/timing"
}

set done 0
dict for {end steps} $need {
  set setup [expr {[dict exists $setup_slack $end] ? [dict get $setup_slack $end] : 1.0}]
  if {$setup < 2 * $steps * [dict get $step_delay SS]} {
    puts [format "eco: hold at %s left alone: %d steps, setup slack %.1f ps" $end $steps [expr {$setup * 1000}]]
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $end]]
  }
  if {[llength $pin] != 1} {
    error "eco: endpoint $end not found"
  }
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_hold -net_name eco_hold
  }
  puts [format "eco: %d hold steps at %s (setup slack %.1f ps)" $steps $end [expr {$setup * 1000}]]
  incr done
}
puts "eco: hold steps at $done of [dict size $need] endpoints"
