# Group trunks: every partition's clk pin at the arrival of the latest one

set block [ord::get_db_block]
set scene $::env(TAP_SCENE)
set step_cells $::env(TRUNK_BUFFERS)

# Each partition's trunk runs from its group's source along the strip, then
# east to the pin, with a buffer at the source and every TRUNK_SPACING um.
set spacing $::env(TRUNK_SPACING)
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
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count 0
  for {set along 0} {$along < $length} {set along [expr {$along + $spacing}]} {
    if {$along <= $rise} {
      set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}] $y1]
    }
    set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(TRUNK_ROOT_BUFFER) \
      -location $location -buffer_name trunk -net_name trunk]
    set_dont_touch $buffer
    incr count
  }
  puts [format "trunks: %s on %s, %.0f um with %d buffers" $name $net_name $length $count]
}
detailed_placement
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

# The top's registers are brought to the partitions' registers, which see
# the pin's arrival and the partition's own tree, as its slow view gives it.
set view [open $::env(PART_ABSTRACT)/emt_part_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
  error "trunks: no max_clock_tree_path in the partition's slow view"
}
set inside [lindex [split $values ,] 2]
set registers {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend registers $pin
  }
}
set sample [lmap index [lsearch -all $registers *] { expr {$index % 40 == 0 ? [lindex $registers $index] : [continue]} }]
# Pins that no clock reaches, such as a synchronizer's data-only pins on a
# tree net, are left out of the mean.
proc mean_arrival {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_rise_arrival $pin $scene]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "trunks: no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$total / $count}]
}
puts [format "trunks: partitions' registers at %.1f ps (pin and %.1f ps inside), top's at %.1f ps over %d of %d" \
  [expr {$target + $inside}] $inside [mean_arrival $sample $scene] [llength $sample] [llength $registers]]
pad_pin $::env(TOP_ROOT_PIN) [expr {$target + $inside}] [list mean_arrival $sample $scene]

# The controller's own registers launch the scan enable into every register
# of the pool, so their root is delayed to the top's registers too. They stay
# on clk itself, ahead of the gate and the shift mux, because the divider
# among them makes the shift clocks and must run while the gate is shut.
proc tree_sinks {root_name} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[[$block findInst $root_name] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

regexp {^(.*)/([^/]+)$} $::env(CONTROLLER_ROOT_PIN) -> controller_name controller_pin
set controller_sinks [tree_sinks $controller_name]
puts [format "trunks: controller's registers at %.1f ps over %d" [mean_arrival $controller_sinks $scene] [llength $controller_sinks]]
pad_pin $::env(CONTROLLER_ROOT_PIN) [expr {$target + $inside}] [list mean_arrival $controller_sinks $scene]

# The capture sequencers sit on the scan chains between the top's registers
# but hang on their gates' inputs. Each gets a delayed branch of its own, so
# that a chain link into or out of it needs no hold buffers, which would also
# lie on its own capture path. The ring sequencer is brought to the ring
# domain's registers, which ring_clk times here.
set ring_sinks {}
foreach pin [all_registers -clock ring_clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend ring_sinks $pin
  }
}
set ring_mean [mean_arrival $ring_sinks $scene]
set sequencer_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]/$::env(SEQUENCER_CLOCK_PIN)
  if {[$inst findITerm $::env(SEQUENCER_CLOCK_PIN)] eq "NULL"} {
    continue
  }
  if {[string match $::env(SEQUENCER_CELLS) [$inst getName]]} {
    pad_pin $name [expr {$target + $inside}] [list clock_rise_arrival [get_pins $name] $scene]
    lappend sequencer_pins $name
  } elseif {[string match $::env(RING_SEQUENCER_CELLS) [$inst getName]]} {
    pad_pin $name $ring_mean [list clock_rise_arrival [get_pins $name] $scene]
    lappend sequencer_pins $name
  }
}

# In shift the ring domain runs on shift_clk0 through the ring mux's other
# input, which is padded so that its registers meet the top's there too. The
# ring domain's own tree from the mux is measured on ring_clk.
regexp {^(.*)/([^/]+)$} $::env(TRUNK_EXTRA_PINS) -> ring_mux_name ring_mux_pin
set ring_entry [clock_rise_arrival [get_pins $ring_mux_name/$::env(RING_MUX_CLOCK_PIN)] $scene]
set ring_target [expr {$target + $inside - ($ring_mean - $ring_entry)}]
puts [format "trunks: ring domain %.1f ps behind its mux, shift input aimed at %.1f ps" [expr {$ring_mean - $ring_entry}] $ring_target]
pad_pin $::env(TRUNK_EXTRA_PINS) $ring_target [list clock_rise_arrival [get_pins $::env(TRUNK_EXTRA_PINS)] $scene]
estimate_parasitics -placement

# The global route's slew repair would buffer the trunks again and undo the
# balance, so every net from a group source down to a partition or root pin
# is kept as built.
set kept 0
foreach name [concat [lmap entry $::trunk_pins { lindex $entry 0 }] $::env(TOP_ROOT_PIN) $::env(CONTROLLER_ROOT_PIN) $sequencer_pins] {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  while {$iterm ne ""} {
    set net [$iterm getNet]
    set_dont_touch [get_nets [$net getName]]
    incr kept
    set iterm ""
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [regexp {^trunk} [$driver getName]]} {
        set iterm [$driver findITerm A]
      }
    }
  }
}
puts "trunks: $kept trunk nets kept from repair"

