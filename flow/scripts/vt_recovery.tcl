# SLVT cells swapped for their LVT twins where setup slack allows, on the routed database with its
# extracted parasitics. The twins share the footprint and pins, so no wire changes.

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

set cells [llength [[ord::get_db_block] getInsts]]
set before [llength [slvt_cells]]
set start_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]

# Large margins first, so that a path with many SLVT cells loses only a few of them per round
foreach margin $::env(VT_RECOVERY_MARGINS) {
  set swapped {}
  foreach inst [slvt_cells] {
    set lvt [twin $inst L]
    if {$lvt ne "NULL" && [output_slack $inst] > $margin} {
      $inst swapMaster $lvt
      lappend swapped $inst
    }
  }

  # Cells now on a failing path go back
  set floor [expr {min(0.0, $start_wns)}]
  set restored 0
  foreach inst $swapped {
    if {[output_slack $inst] < $floor} {
      $inst swapMaster [twin $inst SL]
      incr restored
    }
  }
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  puts [format "vt_recovery: margin %s ps, %d swapped, %d restored, WNS %.1f ps" \
    $margin [llength $swapped] $restored $wns]
}

set after [llength [slvt_cells]]
puts [format "vt_recovery: SLVT cells %d -> %d of %d (%.1f%% -> %.1f%%)" $before $after $cells \
  [expr {100.0 * $before / $cells}] [expr {100.0 * $after / $cells}]]
