# Floorplan and scan targets of a placed level and of its flow settings

set failures 0
proc fail {what} {
  global failures
  puts "FAIL $what"
  incr failures
}
proc pass {what} {
  puts "ok   $what"
}

# Flow settings, read from the make files that the flow reads; a later
# file overrides an earlier one
set settings [dict create]
foreach path $::env(CHECK_SETTINGS) {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $settings $name]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]

# A fault case may edit this session's copy of the design
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of the specification
set bottom_layer M2
set chain_limit 300
set halo_min 2.0
switch $level {
  emt_part {
    set top_layer M6
    set supply_pin_layer M6
    set supply_top_layer M6
    set chain_count 24
    set utilization_target 0.53
    set utilization_tolerance 0.03
    set channel_min 18.0
    set channel_max 22.0
  }
  emt_pool {
    set top_layer M7
    set supply_pin_layer M9
    set supply_top_layer M9
    set chain_count 32
    set part_channel_max 12.0
    set strip_min 50.0
    set strip_max 70.0
  }
  default {
    fail "no targets for the level $level"
    exit 1
  }
}

if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the partition routes up to $top_layer"
}
if {[setting MIN_ROUTING_LAYER] ne $bottom_layer} {
  fail "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER], not $bottom_layer"
}
if {[setting SCAN_CHAINS] != $chain_count} {
  fail "SCAN_CHAINS is [setting SCAN_CHAINS], not $chain_count"
}
if {[setting SCAN_MAX_LENGTH] > $chain_limit} {
  fail "SCAN_MAX_LENGTH is [setting SCAN_MAX_LENGTH], over $chain_limit"
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {[setting $name] < $halo_min} {
    fail "$name is [setting $name], under $halo_min um"
  }
}
pass "settings: layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], [setting SCAN_CHAINS] chains of at most [setting SCAN_MAX_LENGTH]"

if {$level eq "emt_part"} {

  # Utilization: cells, taps and macros over the core
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box dx]] * [um [$box dy]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$used / $core_area}]
  set report [format "utilization %.1f%% of a %.2f x %.2f um core" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail "$report, target [expr {100 * $utilization_target}]%"
  } else {
    pass $report
  }

  # SRAM row: mirrored macros with pins east face plain ones with pins west
  set facing_east {}
  set facing_west {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    switch [$inst getOrient] {
      MY {lappend facing_east $inst}
      R0 {lappend facing_west $inst}
      default {fail "macro [$inst getName] has orientation [$inst getOrient]"}
    }
  }
  if {[llength $facing_east] != 3 || [llength $facing_west] != 3} {
    fail "expected three macros facing east and three facing west, found [llength $facing_east] and [llength $facing_west]"
  }
  foreach left $facing_east {
    set a [$left getBBox]
    set partner ""
    foreach right $facing_west {
      set b [$right getBBox]
      set gap [um [expr {[$b xMin] - [$a xMax]}]]
      if {$gap > 0 && $gap < 2 * $channel_max && [$a yMin] == [$b yMin]} {
        set partner $right
        break
      }
    }
    if {$partner eq ""} {
      fail "macro [$left getName] faces no partner"
    } elseif {$gap < $channel_min || $gap > $channel_max} {
      fail [format "channel of %.2f um between [$left getName] and [$partner getName]" $gap]
    } else {
      pass [format "channel of %.2f um between [$left getName] and [$partner getName]" $gap]
    }
  }
  set east_most 0
  foreach inst [concat $facing_east $facing_west] {
    set east_most [expr {max($east_most, [[$inst getBBox] xMax])}]
  }
  if {[um [expr {[$core xMax] - $east_most}]] > 1.0} {
    fail "the SRAM row stops [um [expr {[$core xMax] - $east_most}]] um short of the east edge"
  }

  # Keep-outs: no row within a macro's halo
  set rows_in_halo 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    foreach inst [concat $facing_east $facing_west] {
      set m [$inst getBBox]
      set halo [ord::microns_to_dbu $halo_min]
      if {[$r xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$r xMax] && [$r yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$r yMax]} {
        incr rows_in_halo
      }
    }
  }
  if {$rows_in_halo} {
    fail "$rows_in_halo rows reach into a macro halo of $halo_min um"
  } else {
    pass "no row within $halo_min um of a macro"
  }
}

if {$level eq "emt_pool"} {

  # Partition column: u_part0 to u_part7 from south to north, one x, west
  # edges facing the strip, channels within the limit
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "emt_part"} {
      lappend parts [list [[$inst getBBox] yMin] $inst]
    }
  }
  set parts [lsort -integer -index 0 $parts]
  if {[llength $parts] != 8} {
    fail "expected eight partitions, found [llength $parts]"
  }
  set column_x ""
  set previous ""
  set index 0
  foreach entry $parts {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$inst getName] ne "u_part$index"} {
      fail "[$inst getName] stands where u_part$index belongs"
    }
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] has orientation [$inst getOrient], so its pins do not face the strip"
    }
    if {$column_x eq ""} {
      set column_x [$box xMin]
    } elseif {[$box xMin] != $column_x} {
      fail "[$inst getName] is out of the column"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box yMin] - [$previous yMax]}]]
      if {$gap <= 0 || $gap > $part_channel_max} {
        fail [format "channel of %.2f um below [$inst getName]" $gap]
      }
    }
    set previous $box
    incr index
  }
  set strip [um [expr {$column_x - [$core xMin]}]]
  if {$strip < $strip_min || $strip > $strip_max} {
    fail [format "west strip of %.1f um" $strip]
  } else {
    pass [format "eight partitions in order in one column, west strip of %.1f um" $strip]
  }

  # Register files inside the strip, near mid-height
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set files 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
      continue
    }
    incr files
    set box [$inst getBBox]
    if {[$box xMax] > $column_x || abs(([$box yMin] + [$box yMax]) / 2 - $middle) > [ord::microns_to_dbu 100]} {
      fail "register file [$inst getName] is not at mid-height of the strip"
    }
  }
  if {$files != 6} {
    fail "expected six register files, found $files"
  }

  # Keep-outs: no row within a block's halo
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  set rows_in_halo 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    foreach inst $blocks {
      set m [$inst getBBox]
      set halo [ord::microns_to_dbu $halo_min]
      if {[$r xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$r xMax] && [$r yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$r yMax]} {
        incr rows_in_halo
      }
    }
  }
  if {$rows_in_halo} {
    fail "$rows_in_halo rows reach into a block halo of $halo_min um"
  } else {
    pass "no row within $halo_min um of a block"
  }
}

# Pin sides and layers. The partition has its scan data on the east edge and
# all else on the west. The pool has the ring on the south edge, each
# partition's scan data on the east edge level with that partition, and all
# else on the west.
proc pin_side {level name} {
  if {$level eq "emt_part"} {
    return [expr {[regexp {^scan_(in|out)\[} $name] ? "east" : "west"}]
  }
  if {[string match "ring_*" $name]} {
    return south
  }
  if {[string match "pscan_*" $name]} {
    return east
  }
  return west
}

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$name in {VDD VSS}} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin $name on $layer"
        }
        continue
      }
      incr pins
      set edge [pin_side $level $name]
      switch $edge {
        west {set on [expr {[$box xMin] == [$die xMin]}]}
        east {set on [expr {[$box xMax] == [$die xMax]}]}
        south {set on [expr {[$box yMin] == [$die yMin]}]}
      }
      if {$on && $level eq "emt_pool" && [regexp {^pscan_(in|out)\[(\d+)\]$} $name -> kind bit]} {
        set part [[$block findInst u_part[expr {$bit / 24}]] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set on [expr {$y >= [$part yMin] && $y <= [$part yMax]}]
      }
      if {!$on} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "pin $name is not on the $edge edge where it belongs"
        }
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name on $layer above $top_layer"
      }
    }
  }
}
if {$misplaced == 0} {
  pass "$pins signal pins on their edges"
} else {
  fail "$misplaced signal pins off their edges"
}

# Supply wires stay at or below their top layer
set supply_level [[[ord::get_db_tech] findLayer $supply_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Scan chains, traced in the netlist from each scan input to its output
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $cell]} {
          set next [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $cell]} {
          set next [[$inst findITerm CLK] getNet]
        } else {
          return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return "none"
    }
    set net $next
  }
  return "none"
}

# Loads of a net, seen through buffers and inverters that repair may add
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[net_loads $out]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Every flop on a chain clock is a scan flop; the others (the pool's clock
# controller) stay plain. Synchronizer stages (SCAN_SYNC_STAGES) stay off
# the chains by design, so that no scan mux sits between the stages.
set scan_roots [setting SCAN_CLOCK_ROOTS]
set sync_stages {}
if {[dict exists $settings SCAN_SYNC_STAGES]} {
  set sync_stages [dict get $settings SCAN_SYNC_STAGES]
}
set scan_flops 0
set sync_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set sync 0
  foreach pattern $sync_stages {
    if {[string match $pattern [$inst getName]]} {
      set sync 1
    }
  }
  if {[string match "SDF*" $cell]} {
    incr scan_flops
  } elseif {$sync && [regexp {^DFF[HL]Q} $cell]} {
    incr sync_flops
  } elseif {[regexp {^DFF[HL]Q} $cell]} {
    if {[clock_root [[$inst findITerm CLK] getNet]] in $scan_roots} {
      lappend plain_flops [$inst getName]
    }
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops on a chain clock are not on a chain, such as [lindex $plain_flops 0]"
} elseif {$sync_flops} {
  pass "$sync_flops synchronizer stages off the chains, every other flop on a chain clock a scan flop"
}

set sync_first ""
if {[dict exists $settings SCAN_SYNC_FIRST]} {
  set sync_first [dict get $settings SCAN_SYNC_FIRST]
}
set chained 0
set roots {}
set chains 0
set longest 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach load [net_loads $net] {
      if {[string match "*BTerm*" $load] || [catch {$load getInst}]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set end [$load getName]
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        set flop [$load getInst]
        set next [[$flop findITerm QN] getNet]
        set last $flop
        dict incr roots [clock_root [[$flop findITerm CLK] getNet]]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    incr length
    set net $next
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
  if {$end eq ""} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\] ($length flops traced)"
  }
  if {$length > $chain_limit} {
    fail "chain $chain holds $length flops"
  }
  if {$sync_first ne "" && $last ne "" && [string match $sync_first [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
if {$chains != $chain_count} {
  fail "$chains chains, not $chain_count"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on chains"
}
foreach root [dict keys $roots] {
  if {$root ni $scan_roots} {
    fail "[dict get $roots $root] chained flops are clocked from $root, not from the chain clocks $scan_roots"
  }
}
pass "$chains chains hold $chained of $scan_flops scan flops, the longest $longest, clocked from [dict keys $roots]"

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
