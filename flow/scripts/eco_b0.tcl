# B0 stepping on a level's routed A0 database

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl

# The second pass of a level with divided clocks (B0_HOLD_CLOCKS) repairs hold to and from them at
# the fast corner alone, on the first pass's routed database and parasitics, as the A0 hold stage
# does (hold_fast.tcl)
set hold_clocks [env_list B0_HOLD_CLOCKS]
set needed [expr {[llength $hold_clocks] ? "fast" : "slow fast"}]
if {$corners ne $needed} {
  error "eco_b0.tcl needs the corners '$needed', not '$corners'"
}
# SDC_FILE is the copy that make patched from eco/: B0's 10 ps of hold uncertainty and 80 ps of
# data-net transition come from it
load_design $::env(INPUT)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
foreach corner $corners {
  set spef [expr {[env_list SPEF_$corner] ne "" ? $::env(SPEF_$corner) : $::env(SPEF)}]
  read_spef -corner $corner $spef
}
# With both corners loaded, a divided clock takes the slow corner's latency up to its gate at the
# fast one too (hold_fast.tcl), so the first pass leaves hold to and from such clocks to the second,
# which sees only those paths
if {[llength $hold_clocks]} {
  set other_clocks {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ni $hold_clocks} {
      lappend other_clocks $clock
    }
  }
  set_false_path -hold -from $other_clocks -to $other_clocks
} else {
  foreach clock [env_list HOLD_UNREPAIRED_CLOCKS] {
    set_false_path -hold -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks $clock]
  }
}
set critical $::env(SETUP_CRITICAL)
set margin $::env(HOLD_MARGIN)

# A0 as read: cells, the pins of each net, and every endpoint's slack
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}
proc kept {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] &&
    [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]}]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
proc slack {pin key} {
  set value [get_property $pin $key]
  return [expr {[string is double -strict $value] ? $value : 1e30}]
}
set slack_before [dict create]
foreach pin [sta::endpoints] {
  dict set slack_before [get_full_name $pin] [list [slack $pin slack_max] [slack $pin slack_min]]
}

# Pins over their transition limit, by STA on the parasitics read, with the instance that drives
# each one's net when that is a data net that a cell drives
proc transition_misses {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
proc data_driver {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      return ""
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  set inst [$output getInst]
  set driver_pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
  if {$driver_pin eq "" || [sta::is_clock $driver_pin] || [$inst getPlacementStatus] ne "PLACED" ||
      [$inst isDoNotTouch]} {
    return ""
  }
  return $inst
}
proc figures {} {
  set misses [transition_misses]
  set clock_misses 0
  foreach name $misses {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [sta::is_clock $pin]} {
      incr clock_misses
    }
  }
  set setup n/a
  if {"slow" in $::corners} {
    set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
  }
  return [list setup $setup \
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] \
    data_transition [expr {[llength $misses] - $clock_misses}] clock_transition $clock_misses]
}
set figures_before [figures]
puts "eco_b0: A0 $figures_before"

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer [expr {[env_list LAYER_ADJUSTMENT] ne "" ? $::env(LAYER_ADJUSTMENT) : 0.25}]
remove_fillers
global_route -start_incremental

if {[llength $hold_clocks]} {
  # No transition, setup or short-branch pass here: the first pass has done them with both corners
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 2
  puts "eco_b0: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers on paths to and from $hold_clocks"
} else {
  # Transition first: the driver of each data net over the limit takes the next stronger cell of its
  # family and threshold flavour, for a few rounds. Sized after the hold repair, faster drivers left new
  # hold misses (run 008).
  set ladders [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(\w+?)x(\d+)(?:p(\d+))?(f?)_ASAP7_75t_(\w+)$} $name -> family whole fraction fast vt]} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        set drive [expr {$whole + ($fraction eq "" ? 0.0 : double("0.$fraction")) + ($fast eq "f" ? 0.01 : 0.0)}]
        dict lappend ladders $family/$vt [list $drive $name]
      }
    }
  }
  proc stronger_cells {master} {
    if {![regexp {^(\w+?)x(\d+)(?:p(\d+))?(f?)_ASAP7_75t_(\w+)$} $master -> family whole fraction fast vt] ||
        ![dict exists $::ladders $family/$vt]} {
      return {}
    }
    set drive [expr {$whole + ($fraction eq "" ? 0.0 : double("0.$fraction")) + ($fast eq "f" ? 0.01 : 0.0)}]
    set names {}
    foreach entry [lsort -real -index 0 [dict get $::ladders $family/$vt]] {
      if {[lindex $entry 0] > $drive} {
        lappend names [lindex $entry 1]
      }
    }
    return $names
  }
  for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
    set sized [dict create]
    set misses [transition_misses]
    foreach name $misses {
      set inst [data_driver $name]
      if {$inst eq "" || [dict exists $sized [$inst getName]]} {
        continue
      }
      # replace_cell refuses a cell whose ports differ, so the next one of the family is tried
      foreach stronger [stronger_cells [[$inst getMaster] getName]] {
        if {[replace_cell [$inst getName] $stronger]} {
          dict set sized [$inst getName] $stronger
          break
        }
      }
    }
    puts "eco_b0: transition round $round: [llength $misses] pins over the limit, [dict size $sized] drivers sized up"
    if {![dict size $sized]} {
      break
    }
  }
  repair_design -slew_margin 5 -cap_margin 5

  # Setup lost to the larger input pins, before hold is judged on the final drivers
  repair_timing -setup -sequence "sizeup,swap" -max_passes 50

  # Hold. Repair buffers a miss's loads only where setup keeps SETUP_CRITICAL, so no endpoint that is
  # setup-critical gets delay from it.
  repair_timing -hold -hold_margin $margin -setup_margin $critical -max_buffer_percent 2

  # What repair left are endpoints whose setup is critical, such as SRAM inputs behind the switch. The
  # delay goes on the nearest pin of the hold path back from the endpoint whose own setup slack keeps
  # SETUP_CRITICAL with it: a branch that the endpoint's long paths do not pass, so only the short path
  # slows down. A buffer that takes the branch below SETUP_CRITICAL is taken out again, by its object,
  # since remove_buffers with a name that matches nothing removes every buffer.
  set branch_cell [expr {[env_list HOLD_BRANCH_CELL] ne "" ? $::env(HOLD_BRANCH_CELL) : "BUFx2_ASAP7_75t_R"}]
  proc delay_short_branch {endpoint} {
    global critical margin branch_cell
    set added 0
    for {set step 0} {$step < 4} {incr step} {
      set path_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
      if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $margin} {
        break
      }
      set pins [[$path_end path] pins]
      if {[lindex $pins 0] ne $endpoint} {
        set pins [lreverse $pins]
      }
      set placed 0
      foreach pin $pins {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port] || [sta::is_clock $pin] ||
            [slack $pin slack_max] < $critical} {
          continue
        }
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set buffer [insert_buffer -buffer_cell $branch_cell -load_pins [list $pin] -buffer_name hold_branch \
          -net_name hold_branch_net -location [list [um $x] [um $y]]]
        if {[slack $pin slack_max] < $critical} {
          rsz::remove_buffers_cmd [list $buffer]
          continue
        }
        incr added
        set placed 1
        break
      }
      if {!$placed} {
        break
      }
    }
    return $added
  }
  # The endpoints are taken from the paths first: a path found earlier points into timing data that a
  # later query or edit can free, and OpenSTA then stops on an assertion in its vertex table.
  set branch_buffers 0
  set left {}
  set endpoints [lmap path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    $path_end pin
  }]
  foreach endpoint $endpoints {
    incr branch_buffers [delay_short_branch $endpoint]
    if {[slack $endpoint slack_min] < 0} {
      lappend left [format "%s %.1f ps" [get_full_name $endpoint] [slack $endpoint slack_min]]
    }
  }
  puts "eco_b0: $branch_buffers delay cells on short branches, [llength $left] hold misses left"
  foreach line [lrange $left 0 19] {
    puts "  $line"
  }
}

# Endpoints behind the new hold buffers, the ECO's endpoints for the run record
set touched_endpoints [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] ||
      ![regexp {^hold(_branch)?[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    continue
  }
  set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    dict set touched_endpoints [get_full_name $pin] $pin
  }
}

# Only new, resized and moved cells move; legalization may move more, which then count as changed
set locked {}
foreach inst [$block getInsts] {
  if {[kept $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [$block getInsts] {
  if {![kept $inst]} {
    lappend changed $inst
  }
}

# Nets to route again: those of changed cells, those whose pins changed, and those of each changed
# cell's neighbours in its row, whose pin access points a new cell can take (DRT-1231)
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
proc cell_nets {inst nets} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
proc neighbour_nets {inst nets} {
  set box [$inst getBBox]
  if {[dict exists $::rows [$box yMin]]} {
    foreach entry [dict get $::rows [$box yMin]] {
      lassign $entry low high neighbour
      if {$high >= [$box xMin] - $::reach && $low <= [$box xMax] + $::reach} {
        set nets [cell_nets $neighbour $nets]
      }
    }
  }
  return $nets
}
proc route_again {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}[env_list GLOBAL_ROUTE_ARGS]
}
set reroute [dict create]
foreach inst $changed {
  set reroute [neighbour_nets $inst [cell_nets $inst $reroute]]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] ||
      [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set reroute [$net getName] $net
  }
}
puts "eco_b0: [llength $changed] cells added, resized or moved, [dict size $reroute] nets routed again"
route_again $reroute
if {[env_list ECO_STOP] eq "route"} {
  write_db $build_dir/6_eco_placed.odb
  exit
}

# A pin whose access points a new cell took stops the router with DRT-1231, on a net that the ECO
# did not touch. That pin's cell and its neighbours have their nets routed again, from a new
# incremental global route, up to ECO_ACCESS_RETRIES times.
set end_iter [expr {[env_list DRT_END_ITER] ne "" ? $::env(DRT_END_ITER) : 64}]
set retries [expr {[env_list ECO_ACCESS_RETRIES] ne "" ? $::env(ECO_ACCESS_RETRIES) : 3}]
set attempt 0
while {[catch {detailed_route -droute_end_iter $end_iter -verbose 1 -output_drc $build_dir/6_final.drc} message]} {
  if {[incr attempt] > $retries || ![string match "*DRT-1231*" $message]} {
    error "eco_b0: detailed route stopped: $message"
  }
  set nets [dict create]
  foreach word [regexp -all -inline {[^\s()]+/[^\s()/]+} $message] {
    set name [string range $word 0 [expr {[string last / $word] - 1}]]
    foreach candidate [list $name [string map {\\ {}} $name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        set nets [neighbour_nets $inst [cell_nets $inst $nets]]
        break
      }
    }
  }
  if {![dict size $nets]} {
    error "eco_b0: detailed route stopped on a pin that is not in the database: $message"
  }
  puts "eco_b0: pin access failed, [dict size $nets] nets of its cell and neighbours routed again"
  global_route -start_incremental
  route_again $nets
}
check_antennas -report_file $build_dir/6_final.antenna.rpt

write_filled_database

# B0's parasitics, in this session only after the database is written: the extractor reorders its
# wires (extract.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set figures_after [figures]
puts "eco_b0: B0 $figures_after"

# Hold of every endpoint behind a new hold buffer, before and after the second pass; its worst hold
# is that of the paths to and from the divided clocks alone
if {[llength $hold_clocks]} {
  set report [open $build_dir/6_final.hold_clocks.rpt w]
  puts $report "hold at the fast corner, paths to and from $hold_clocks"
  puts $report [format "%-16s %10s %10s" figure before after]
  puts $report [format "%-16s %10s %10s" "worst hold" [dict get $figures_before hold] [dict get $figures_after hold]]
  puts $report [format "\n%-70s %9s %9s" endpoint "before" "after"]
  foreach name [lsort -dictionary [dict keys $touched_endpoints]] {
    lassign [dict get $slack_before $name] setup_before hold_before
    puts $report [format "%-70s %9.1f %9.1f" $name $hold_before [slack [dict get $touched_endpoints $name] slack_min]]
  }
  close $report
  puts "eco_b0: worst hold to and from $hold_clocks [dict get $figures_before hold] ps before, [dict get $figures_after hold] ps after (6_final.hold_clocks.rpt)"
  exit
}

# Setup and hold of every endpoint behind a new hold buffer, A0 and B0
set report [open $build_dir/6_final.endpoints.rpt w]
puts $report [format "%-16s %10s %10s" figure A0 B0]
foreach key {setup hold data_transition clock_transition} {
  puts $report [format "%-16s %10s %10s" $key [dict get $figures_before $key] [dict get $figures_after $key]]
}
puts $report [format "\n%-70s %9s %9s %9s %9s" endpoint "setup A0" "setup B0" "hold A0" "hold B0"]
set lost 0
foreach name [lsort -dictionary [dict keys $touched_endpoints]] {
  lassign [dict get $slack_before $name] setup_a0 hold_a0
  set pin [dict get $touched_endpoints $name]
  set setup_b0 [slack $pin slack_max]
  puts $report [format "%-70s %9.1f %9.1f %9.1f %9.1f" $name $setup_a0 $setup_b0 $hold_a0 [slack $pin slack_min]]
  if {$setup_b0 < $critical && $setup_b0 < $setup_a0 - 1.0} {
    incr lost
  }
}
close $report
puts "eco_b0: [dict size $touched_endpoints] endpoints behind new hold buffers, $lost of them below $critical ps of setup and worse than A0 (6_final.endpoints.rpt)"
