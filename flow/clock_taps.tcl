# Macro clock pins: off the net before the tree, tapped from the register tree after it

# Clock wires are estimated at M5's values, on which the tree is routed, in
# place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers, so their clock pins are taken off the net until the
# register tree stands. A macro whose pin is driven by its own clock gate
# comes off at the gate's clock input instead.
set ::macro_clock_pins {}
set ::macro_gate_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $::env(TAP_MACROS) $master]} {
    continue
  }
  foreach pin $::env(TAP_MACRO_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne ""} {
      lappend ::macro_gate_nets [[$iterm getNet] getName]
      set iterm [$gate findITerm CLK]
      lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName] [$gate getName]]
    } else {
      lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName] ""]
    }
    $iterm disconnect
  }
}
puts "clock taps: [llength $::macro_clock_pins] macro clock pins held off the tree"
