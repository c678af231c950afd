# ECO edit: a stronger driver on each net where sign-off finds a pin over its
# slew limit, in any mode at any corner.
#
# Sign-off's extraction read a net of test_mode's inverter at 355 ps against
# 320 ps, where the flow's own extraction put it at 281 ps, so the flow's
# repair never saw it. The round reads sign-off's own slew reports
# (timing/MODE/CORNER/max_slew.rpt of the run in ECO_SIGNOFF) and gives the
# driver of each such net the next size of its cell that has at least
# twice its drive, or the largest there is.

set drivers {}
set reports [glob -nocomplain $::env(ECO_SIGNOFF)/timing/*/*/max_slew.rpt]
if {[llength $reports] == 0} {
  error "eco: no sign-off slew reports in $::env(ECO_SIGNOFF)/timing"
}
foreach report $reports {
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "eco: slew pin $name not found"
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco: no single driver on the net of $name"
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  close $file
}

set db [ord::get_db]
foreach name [dict keys $drivers] {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?_ASAP7_75t_.*)$} $master -> stem size fraction suffix]} {
    error "eco: no size in the name of $master ($name)"
  }
  set larger ""
  foreach candidate {2 3 4 5 6 8 10 12 16 24} {
    if {$candidate > $size && [$db findMaster ${stem}${candidate}${suffix}] ne "NULL"} {
      set larger ${stem}${candidate}${suffix}
      if {$candidate >= 2 * $size} {
        break
      }
    }
  }
  if {$larger eq ""} {
    error "eco: no larger size of $master for $name"
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $larger
  puts "eco: $name from $master to $larger for its slew"
}
puts "eco: [dict size $drivers] drivers resized for slew"
