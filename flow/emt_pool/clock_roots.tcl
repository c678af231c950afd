# Pool clock roots: the partitions and group muxes come off the top's tree

source [file join [file dirname [info script]] .. clock_taps.tcl]

set block [ord::get_db_block]

proc pin_net {block name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "clock roots: no pin $name"
  }
  return [[$inst findITerm $pin_name] getNet]
}

# The partitions' clk pins, and the ring mux's input from the controller,
# are held off their nets. The trunk step joins them again once the top's
# tree stands, each on a buffered trunk of its own from its net's driver.
set ::trunk_pins {}
foreach pin [get_pins [concat $::env(TRUNK_PINS) $::env(TRUNK_EXTRA_PINS)]] {
  set name [get_full_name $pin]
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lappend ::trunk_pins [list $name [[$iterm getNet] getName]]
  $iterm disconnect
}

# A clock cell's net keeps only the cell, and its registers move to a root
# buffer of their own. Left as one net, the tree builder balances the cell
# with the registers, so that the group muxes come behind the whole top
# tree and the controller's muxes behind its few registers.
proc is_clock_cell {name} {
  expr {[lsearch -exact [lmap pattern $::env(CLOCK_CELLS) { string match $pattern $name }] 1] >= 0}
}

proc split_registers {block net root_name} {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_ROOT_BUFFER)] $root_name]
  set root_net [odb::dbNet_create $block ${root_name}_net]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_clock_cell [[$iterm getInst] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $root_net
    incr moved
  }
  [$root findITerm A] connect $net
  $root setPlacementStatus PLACED
  puts "clock roots: $moved loads moved from [$net getName] to $root_name"
  return $root_net
}

set group_net [pin_net $block $::env(GROUP_SOURCE)]
regexp {^(.*)/([^/]+)$} $::env(GROUP_SOURCE) -> source_name source_pin
set gate_net [pin_net $block $source_name/$::env(GROUP_SOURCE_INPUT)]
set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
split_registers $block $group_net top_clock_root
split_registers $block $port_net controller_clock_root

# The clock cells of the controller go to the column's mid-height, next to
# the partitions, so that the longest trunk is half the column. The placer
# put each group mux near its partitions, at the end of an unbuffered wire
# from the gate. The next legalization finds them rows.
set pin_ys {}
set pin_x 0
foreach entry $::trunk_pins {
  if {![string match $::env(TRUNK_PINS) [lindex $entry 0]]} {
    continue
  }
  regexp {^(.*)/([^/]+)$} [lindex $entry 0] -> inst_name pin_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  lappend pin_ys [$box yMin]
  set pin_x [$box xMin]
}
set x [expr {$pin_x - [ord::microns_to_dbu $::env(CLOCK_CELLS_OFFSET)]}]
set y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in {top_clock_root controller_clock_root} || [is_clock_cell $name]} {
    $inst setLocation $x $y
    puts "clock roots: $name moved to the column's mid-height"
  }
}

# The ring mux, gate and sequencer go beside the ring_clk pin at the south
# edge, by the ring node. Left where the placer put them, ring_clk reached
# the mux over 300 um of bare wire, with a 376 ps slew at the slow corner,
# and the mux drove the sequencer 400 um away.
set ring_box [[$block findBTerm $::env(RING_CLOCK_PORT)] getBBox]
set ring_x [$ring_box xMin]
set ring_y [expr {[$ring_box yMax] + [ord::microns_to_dbu 5.0]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $::env(RING_CLOCK_CELLS) { string match $pattern $name }] 1] >= 0} {
    $inst setLocation $ring_x $ring_y
    puts "clock roots: $name moved beside $::env(RING_CLOCK_PORT)"
  }
}

# The gate drives the muxes, the top's root and two trunks, too much for
# its smallest size.
replace_cell [get_cells [regsub {/[^/]+$} $::env(GROUP_SOURCE) {}]] $::env(GROUP_SOURCE_CELL)

# The ring gate's smallest size took 200 ps to drive its tree's root.
replace_cell [get_cells $::env(RING_GATE)] $::env(GROUP_SOURCE_CELL)

# The tree builder gets only the nets that drive registers and no clock
# cell. The gate's input net with its two sequencer flops stays as it is,
# and the group nets are left to the trunk step.
# The ring mux's output, with the ring gate and its sequencer, is kept the
# same way: a tree there put 170 ps ahead of the gate.
set ring_net [pin_net $block $::env(RING_SOURCE)]
set tree_nets {}
foreach pin [all_registers -clock_pins] {
  set net [pin_net $block [get_full_name $pin]]
  if {$net ne "NULL" && $net ni [list $group_net $gate_net $port_net $ring_net] && [lsearch -exact $tree_nets [$net getName]] < 0} {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "clock roots: trees on [llength $tree_nets] nets"
