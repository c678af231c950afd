# Clock balance after the tree: the trunks to the partitions, the top's
# registers against the partitions', the scan enable's branch and the ring
# domain's shift input

source [file join [file dirname [info script]] trunks.tcl]
set target $::trunk_target

# The top's registers are brought to the partitions' registers, which see
# the pin's arrival and the partition's own tree, as its slow view gives it.
set view [open $::env(PART_ABSTRACT)/emt_part_slow.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
  error "balance: no max_clock_tree_path in the partition's slow view"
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
    error "balance: no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$total / $count}]
}
puts [format "balance: partitions' registers at %.1f ps (pin and %.1f ps inside), top's at %.1f ps over %d of %d" \
  [expr {$target + $inside}] $inside [mean_arrival $sample $scene] [llength $sample] [llength $registers]]
# The routed top tree comes out later against the partitions than its
# placement estimate says, by TOP_ROOT_TRIM (negative) as measured on the
# routed pool.
pad_pin $::env(TOP_ROOT_PIN) [expr {$target + $inside + $::env(TOP_ROOT_TRIM)}] [list mean_arrival $sample $scene]

# The scan enable is launched into every register of the pool, so its
# register gets a branch of its own, delayed to the top's registers. The core
# capture sequencer sits on the top's scan chains and drives a scan output,
# so it shares one delayed branch too: left on the gate's root, sign-off read
# it 443 ps off the port registers' mean clock. The divider and the ring
# sequencer stay on the unpadded roots at the pins.
set ring_sinks {}
foreach pin [all_registers -clock ring_clk -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend ring_sinks $pin
  }
}
set ring_mean [mean_arrival $ring_sinks $scene]
set enable_pins {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_ENABLE_CELLS) [$inst getName]] && [$inst findITerm $::env(SEQUENCER_CLOCK_PIN)] ne "NULL"} {
    set name [$inst getName]/$::env(SEQUENCER_CLOCK_PIN)
    pad_pin $name [expr {$target + $inside}] [list clock_rise_arrival [get_pins $name] $scene]
    lappend enable_pins $name
  }
}
if {[llength $enable_pins] == 0} {
  error "balance: no scan enable register matches $::env(SCAN_ENABLE_CELLS)"
}
set sequencer_pins {}
foreach inst [$block getInsts] {
  if {[string match $::env(SEQUENCER_CELLS) [$inst getName]] && [$inst findITerm $::env(SEQUENCER_CLOCK_PIN)] ne "NULL"} {
    lappend sequencer_pins [$inst getName]/$::env(SEQUENCER_CLOCK_PIN)
  }
}
if {[llength $sequencer_pins] == 0} {
  error "balance: no sequencer register matches $::env(SEQUENCER_CELLS)"
}
set first [lindex [split [lindex $sequencer_pins 0] /] 0]
lassign [[$block findInst $first] getLocation] sequencer_x sequencer_y
insert_buffer -load_pins [get_pins $sequencer_pins] -buffer_cell $::env(TAP_BUFFER) \
  -location [list [ord::dbu_to_microns $sequencer_x] [ord::dbu_to_microns $sequencer_y]] \
  -buffer_name trunk_sequencer -net_name trunk_sequencer
set sequencer_root [lindex [get_cells trunk_sequencer*] 0]
estimate_parasitics -placement
# Routed, the branch came out later than its estimate, by SEQUENCER_TRIM
# (negative) as measured on the routed pool.
pad_pin [get_full_name $sequencer_root]/A [expr {$target + $inside + $::env(SEQUENCER_TRIM)}] [list mean_arrival [get_pins $sequencer_pins] $scene]
set_dont_touch $sequencer_root
lappend enable_pins [get_full_name $sequencer_root]/A

# In shift the ring domain runs on shift_clk0 through the ring mux's other
# input, which is padded so that its registers meet the top's there too. The
# ring domain's own tree from the mux is measured on ring_clk.
regexp {^(.*)/([^/]+)$} $::env(TRUNK_EXTRA_PINS) -> ring_mux_name ring_mux_pin
set ring_entry [clock_rise_arrival [get_pins $ring_mux_name/$::env(RING_MUX_CLOCK_PIN)] $scene]
set ring_target [expr {$target + $inside - ($ring_mean - $ring_entry)}]
puts [format "balance: ring domain %.1f ps behind its mux, shift input aimed at %.1f ps" [expr {$ring_mean - $ring_entry}] $ring_target]
lassign $::env(TRUNK_WIRE_RC) resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
estimate_parasitics -placement
pad_pin $::env(TRUNK_EXTRA_PINS) $ring_target [list clock_rise_arrival [get_pins $::env(TRUNK_EXTRA_PINS)] $scene]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The global route's slew repair would buffer the trunks again and undo the
# balance, so every net from a group source down to a partition or root pin
# is kept as built. These nets take a rule of double spacing, and clock nets
# above the leaves route on the trunk layers only.
create_ndr -name trunk_rule -spacing [list $::env(TRUNK_NDR_LAYERS) *2]
set_routing_layers -clock $::env(TRUNK_CLOCK_LAYERS)
set kept 0
foreach name [concat [lmap entry $::trunk_pins { lindex $entry 0 }] $::env(TOP_ROOT_PIN) $enable_pins] {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  while {$iterm ne ""} {
    set net [$iterm getNet]
    set_dont_touch [get_nets [$net getName]]
    assign_ndr -ndr trunk_rule -net [$net getName]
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
puts "balance: $kept nets kept as built"
