# Group trunks: every partition's clk pin at the arrival of the latest one

set block [ord::get_db_block]
set scene $::env(TAP_SCENE)

# Each trunk runs along the strip from its group's source at the clk pin to
# the level of its partition's pin, and east into the pin, so that the east
# legs spread over the partitions' rows. A buffer stands at the source and
# every TRUNK_SPACING um, the spacing of the repeated M7 wire in the
# specification.
set spacing $::env(TRUNK_SPACING)
set ::trunk_nets {}
foreach entry $::trunk_pins {
  lassign $entry name net_name
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$block findNet $net_name]
  $iterm connect $net
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  lassign [$driver getLocation] x0 y0
  set box [$iterm getBBox]
  set x0 [ord::dbu_to_microns $x0]
  set y0 [ord::dbu_to_microns $y0]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set corners [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  set legs {}
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set count 0
  for {set along 0} {$along < $length} {set along [expr {$along + $spacing}]} {
    set rest $along
    foreach leg $legs {
      lassign $leg from to leg_length
      if {$rest <= $leg_length} {
        set share [expr {$leg_length > 0 ? $rest / $leg_length : 0}]
        set location [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
          [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        break
      }
      set rest [expr {$rest - $leg_length}]
    }
    set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(TRUNK_ROOT_BUFFER) \
      -location $location -buffer_name trunk -net_name trunk]
    set_dont_touch $buffer
    incr count
  }
  puts [format "trunks: %s on %s, %.0f um with %d buffers" $name $net_name $length $count]
}
detailed_placement

# The trunks are timed on the wire that the router will give them. The
# estimate takes buffered clock nets as signal nets, so both get the trunk's
# values here and the platform's again afterwards.
lassign $::env(TRUNK_WIRE_RC) resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins $::env(TRUNK_PINS)] {
  dict set arrivals [get_full_name $pin] [clock_rise_arrival $pin $scene]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "trunks: target %.1f ps at every partition clk pin" $target]

# Delay steps go in at a pin, one buffer at a time, until what the pin
# drives is within 10 ps of the target. Each new buffer takes the size that
# lands nearest. measure is a command that gives the arrival to match.
proc pad_pin {name target measure} {
  set block [ord::get_db_block]
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set location [list [ord::dbu_to_microns [expr {[$box xMin] - 4000}]] [ord::dbu_to_microns [$box yMin]]]
  set arrival [{*}$measure]
  set steps 0
  while {$target - $arrival > 10 && $steps < 40} {
    set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex $::env(TRUNK_BUFFERS) 0] \
      -location $location -buffer_name trunk_step -net_name trunk_step]
    set best ""
    foreach cell $::env(TRUNK_BUFFERS) {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set trial [{*}$measure]
      if {$best eq "" || abs($trial - $target) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $target)}] $cell $trial]
      }
    }
    replace_cell $buffer [lindex $best 1]
    set arrival [lindex $best 2]
    set_dont_touch $buffer
    incr steps
  }
  puts [format "trunks: %s brings %.1f ps after %d delay steps" $name $arrival $steps]
}

dict for {name arrival} $arrivals {
  pad_pin $name $target [list clock_rise_arrival [get_pins $name] $scene]
}
set ::trunk_target $target

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
