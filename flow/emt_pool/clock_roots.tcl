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
# The divider's registers stand beside the controller's root, which drives
# them without a tree: a tree of two levels there cost every shift clock
# 65 ps.
set controller_net [split_registers $block $port_net controller_clock_root]

# The controller's clock cells, the divider and its root go beside the clk
# pin, so that the shift clocks and the group sources start without a run of
# bare wire. The trunks to the partitions start there.
set clock_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set x [expr {[$clock_box xMax] + [ord::microns_to_dbu $::env(CLOCK_CELLS_OFFSET)]}]
set y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set divider [lsearch -exact [lmap pattern $::env(DIVIDER_CELLS) { string match $pattern $name }] 1]
  if {$name in {top_clock_root controller_clock_root} || [is_clock_cell $name] || $divider >= 0} {
    $inst setLocation $x $y
    puts "clock roots: $name moved beside $::env(CLOCK_PORT)"
  }
}

# The gates that combine the shift select with test_mode drive the muxes'
# selects and the gates' test enables, and go beside the pin as well. Left
# where the placer put them, 146 um down the strip, the select reached the
# group muxes up to 217 ps after the first capture edge at the slow corner.
foreach inst [$block getInsts] {
  if {![string match $::env(SELECT_REGISTER) [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set gate [$load getInst]
      if {[$load isOutputSignal] || [is_clock_cell [$gate getName]]} {
        continue
      }
      $gate setLocation $x $y
      puts "clock roots: [$gate getName] ([[$gate getMaster] getName]) on the select moved beside $::env(CLOCK_PORT)"
    }
  }
}

# The divider's outputs are clock paths into the muxes. The cells between
# each phase flop and its mux go beside the pin too, and the flop takes a
# stronger size: left as placed, shift_clk0 took 300 ps to reach its mux.
foreach pin [get_pins $::env(DIVIDER_MUX_PINS)] {
  set net [pin_net $block [get_full_name $pin]]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock roots: no driver on [$net getName]"
    }
    set master [[$driver getMaster] getName]
    $driver setLocation $x $y
    if {[regexp {^INV} $master]} {
      replace_cell [get_cells [$driver getName]] $::env(DIVIDER_INVERTER_CELL)
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^DFF} $master]} {
      replace_cell [get_cells [$driver getName]] $::env(DIVIDER_FLOP_CELL)
      puts "clock roots: [$driver getName] drives [get_full_name $pin] as $::env(DIVIDER_FLOP_CELL)"
      set net NULL
    } else {
      error "clock roots: [$driver getName] ($master) between the divider and [get_full_name $pin]"
    }

    # Repair would take the sizes back, as it did phase_q[0] to its smallest
    set_dont_touch [get_cells [$driver getName]]
  }
}

# The ring mux, gate and sequencer go north of the ring_clk pin at the south
# edge, level with the middle of the ring node's registers. Left where the
# placer put them, ring_clk reached the mux over 300 um of bare wire, with a
# 376 ps slew at the slow corner, and the mux drove the sequencer 400 um
# away. Beside the pin, 60 um south of the registers, their tree took 215 ps
# behind the gate, and in shift the ring domain came later than the top's
# registers even with its trunk from the controller unpadded.
set ring_box [[$block findBTerm $::env(RING_CLOCK_PORT)] getBBox]
set ring_x [$ring_box xMin]
set ring_sinks_y {}
foreach iterm [[[[$block findInst $::env(RING_GATE)] findITerm GCLK] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend ring_sinks_y [lindex [[$iterm getInst] getLocation] 1]
  }
}
set ring_y [expr {[tcl::mathop::+ {*}$ring_sinks_y] / [llength $ring_sinks_y]}]
puts [format "clock roots: ring clock cells at %.1f um, level with %d ring registers" \
  [ord::dbu_to_microns $ring_y] [llength $ring_sinks_y]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $::env(RING_CLOCK_CELLS) { string match $pattern $name }] 1] >= 0} {
    $inst setLocation $ring_x $ring_y
    puts "clock roots: $name moved beside $::env(RING_CLOCK_PORT)"
  }
}

# The ring mux's select and the ring gate's test enable run from their gates
# beside the clk pin to the south edge. Buffered by repair alone, the select
# reached the mux 41 ps after the first capture edge came through the mux's
# other input at the slow corner, so each gets a chain of trunk buffers every
# TRUNK_SPACING um, kept from repair.
proc chain_south {pins x1 y1} {
  set block [ord::get_db_block]
  set net [pin_net $block [get_full_name [lindex $pins 0]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x0 y0
    }
  }
  set corners [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  set spacing [ord::microns_to_dbu $::env(TRUNK_SPACING)]
  set steps 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from xa ya
    lassign $to xb yb
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    for {set along 0} {$along < $length} {incr along $spacing} {
      set share [expr {double($along) / $length}]
      set location [list [ord::dbu_to_microns [expr {round($xa + $share * ($xb - $xa))}]] \
        [ord::dbu_to_microns [expr {round($ya + $share * ($yb - $ya))}]]]
      set buffer [insert_buffer -load_pins $pins -buffer_cell $::env(TRUNK_ROOT_BUFFER) \
        -location $location -buffer_name ring_select -net_name ring_select]
      set_dont_touch $buffer
      incr steps
    }
  }
  puts "clock roots: [get_full_name [lindex $pins 0]] on a chain of $steps buffers"
}
chain_south [get_pins $::env(RING_SELECT_PINS)] $ring_x $ring_y
chain_south [get_pins $::env(RING_ENABLE_PINS)] $ring_x $ring_y

# The gate drives the muxes, the top's root and two trunks, too much for
# its smallest size. The muxes and the gate take the fastest threshold,
# since every clock of the pool passes them.
replace_cell [get_cells [regsub {/[^/]+$} $::env(GROUP_SOURCE) {}]] $::env(GROUP_SOURCE_CELL)
foreach cell [get_cells $::env(CLOCK_MUX_CELLS)] {
  replace_cell $cell $::env(CLOCK_MUX_CELL)
}

# The ring gate's smallest size took 200 ps to drive its tree's root.
replace_cell [get_cells $::env(RING_GATE)] $::env(GROUP_SOURCE_CELL)

# The tree builder gets only the nets that drive registers and no clock
# cell. The gate's input net with its sequencer flops and the controller's
# root stay as they are, and the group nets are left to the trunk step.
# The ring mux's output, with the ring gate and its sequencer, is kept the
# same way: a tree there put 170 ps ahead of the gate. The macros' gated
# clock nets wait for the tap step.
set ring_net [pin_net $block $::env(RING_SOURCE)]
set tree_nets {}
foreach pin [all_registers -clock_pins] {
  set net [pin_net $block [get_full_name $pin]]
  if {$net ne "NULL" && $net ni [list $group_net $gate_net $port_net $ring_net $controller_net]
      && [$net getName] ni $::macro_gate_nets && [lsearch -exact $tree_nets [$net getName]] < 0} {
    lappend tree_nets [$net getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "clock roots: trees on [llength $tree_nets] nets"
