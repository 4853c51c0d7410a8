# SLVT cells swapped for their LVT twins where setup slack allows, on the routed database with its
# extracted parasitics. The twins share the footprint and pins, so no wire changes. Slacks are read
# for a whole round before any swap, since a read after a swap times the design again.

proc output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst transition at the cell's output and at the pins it drives
proc output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

proc slvt_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc twin {inst vt} {
  regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] "_ASAP7_75t_$vt" name
  return [[ord::get_db] findMaster $name]
}

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
set before [llength [slvt_cells]]
set floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]])}]
# the SDC's 120 ps, less a margin for the difference between this session and sign-off
set slew_limit 110.0

# Large margins first, so that a path with many SLVT cells loses only a few of them per round
foreach margin $::env(VT_RECOVERY_MARGINS) {
  set swapped {}
  foreach inst [slvt_cells] {
    if {[output_slack $inst] > $margin && [twin $inst L] ne "NULL"} {
      lappend swapped $inst
    }
  }
  foreach inst $swapped {
    $inst swapMaster [twin $inst L]
  }

  # Cells now on a failing path, or whose slower output breaks the transition limit, go back
  set restored {}
  foreach inst $swapped {
    if {[output_slack $inst] < $floor || [output_slew $inst] > $slew_limit} {
      lappend restored $inst
    }
  }
  foreach inst $restored {
    $inst swapMaster [twin $inst SL]
  }
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  puts [format "vt_recovery: margin %s ps, %d swapped, %d restored, WNS %.1f ps" \
    $margin [llength $swapped] [llength $restored] $wns]
}

set after [llength [slvt_cells]]
puts [format "vt_recovery: SLVT cells %d -> %d of %d logic cells (%.1f%% -> %.1f%%)" $before $after $cells \
  [expr {100.0 * $before / $cells}] [expr {100.0 * $after / $cells}]]
