# ECO edit: the core capture sequencer's first register gives up
# ECO_SEQUENCER_STEPS of the delay steps ahead of its clock pin.
#
# u_clock_ctrl.core_sequence_q[0] drives the core clock gate's enable. Its
# clock branch is padded by delay steps to the top's registers, so that its
# scan chain links need no hold buffers, while the gate itself is clocked
# straight from clk. On the routed pool of 9291f54 after its first ECO round
# sign-off read that path 25.1 ps short of setup, the worst of the pool,
# with the register's other paths at +258 ps of setup or more, and its hold
# at +67 ps (fast) and +124 ps (slow) on its chain link. One step is about
# 26 ps at the slow corner and 13 ps at the fast, so two steps mend the
# setup and leave that hold at about +40 ps.
#
# The steps lie in a chain ahead of the clock pin, the last placed nearest
# to it. The net left on the pin loses its wire and is routed again.

set block [ord::get_db_block]
set sink [[$block findInst {u_clock_ctrl.core_sequence_q\[0\]$_DFF_P_}] findITerm CLK]
set wanted $::env(ECO_SEQUENCER_STEPS)
set steps {}
set net [$sink getNet]
while {[llength $steps] < $wanted} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match trunk_step* [$driver getName]]} {
    break
  }
  lappend steps $driver
  set net [[$driver findITerm A] getNet]
}
if {[llength $steps] != $wanted} {
  error "eco: found [llength $steps] of $wanted delay steps ahead of core_sequence_q\[0\]"
}
set names {}
foreach inst $steps {
  lappend names [$inst getName]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set n [$iterm getNet]
    if {$n ne "NULL" && ![$n isSpecial]} {
      $n setDoNotTouch 0
    }
  }
}
puts "eco: core_sequence_q\[0\] gives up [llength $names] delay steps: $names"
# remove_buffers with no names strips every buffer, so the list is checked
# above to hold exactly the steps.
remove_buffers {*}$names
set net [$sink getNet]
$net setDoNotTouch 1
lappend ::eco_nets $net
puts "eco: core_sequence_q\[0\]/CLK now on [$net getName]"
