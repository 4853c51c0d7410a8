# Libraries, design and constraints shared by the own stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)

# Known differences inside the kit's views: a timing group on an output port (the platform silences
# it too), and the XOR arcs of the fast RVT SIMPLE view, which are non-unate where the slow view splits them
suppress_message STA 1212
suppress_message STA 1111

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# LEF views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string range $vt 0 end-2]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block [env_list BLOCKS] {
  read_lef $::env(BLOCK_DIR)/$block.lef
}

# Slow and fast corners in one session unless a stage names its own; the SRAMs have only a typical
# view, which the SDC derates
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $::env(ASAP7_USE_VT) {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block [env_list BLOCKS] {
    read_liberty -corner $corner $::env(BLOCK_DIR)/${block}_$corner.lib
  }
}

# Design, constraints and wire models
proc load_design {input} {
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $::design
  }
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  # The platform's clock-wire estimate (51 ohm/um) is far above the M5 that carries the tree
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Stage report: setup at the slow corner, area and utilization
proc report_stage {stage {extra {}}} {
  set block [ord::get_db_block]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set counts [dict create cells 0 taps 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

  set slow [sta::find_scene [lindex $::corners 0]]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]

  set report [open $::build_dir/$stage.rpt w]
  puts $report [format "%-22s %s" stage $stage]
  puts $report [format "%-22s %.3f x %.3f um" die [um [$die dx]] [um [$die dy]]]
  puts $report [format "%-22s %.3f x %.3f um" core [um [$core dx]] [um [$core dy]]]
  foreach kind {cells taps macros} {
    puts $report [format "%-22s %d, %.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  puts $report [format "%-22s %.2f %%" utilization [expr {100.0 * $used / $core_area}]]
  puts $report [format "%-22s %.1f ps" "setup WNS ([lindex $::corners 0])" $wns]
  puts $report [format "%-22s %.1f ps" "setup TNS ([lindex $::corners 0])" $tns]
  foreach {label value} $extra {
    puts $report [format "%-22s %s" $label $value]
  }
  close $report
  puts [exec cat $::build_dir/$stage.rpt]
  set scene [lindex $::corners 0]
  report_checks -path_delay max -scenes $scene -group_path_count 3 -format end >> $::build_dir/$stage.rpt
  report_checks -path_delay max -scenes $scene -fields {slew capacitance fanout} -digits 1 >> $::build_dir/$stage.rpt
}

# Geometry and naming helpers
# The top's spine between the west and the east tiles, in database units; the whole core where
# there are no tiles
proc spine_span {} {
  return [lrange [tile_columns] 1 2]
}
# West edge of the west tiles, the spine's west and east edges, and the east edge of the east tiles
proc tile_columns {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set low [$core xMin]
  set high [$core xMax]
  set west $high
  set east $low
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "malambo_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
      set low [expr {max($low, [$box xMax])}]
      set west [expr {min($west, [$box xMin])}]
    } else {
      set high [expr {min($high, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
    }
  }
  return [list $west $low $high $east]
}

# A cell that drives or reads a port outside the spine: a port buffer, which stays by its pin
proc edge_port_cell {inst low high} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box xMax] < $low || [$box xMin] > $high} {
        return 1
      }
    }
  }
  return 0
}

# The top has rows in its spine and beside the tiles at the west and east edges (pdn_top.tcl), and the
# global placer spreads cells over the tiles and the channels as well, since it does not read rows.
# A fence over the spine keeps every cell but the edge ports' buffers there: fence_to_rows makes it
# at global placement, fence_new_cells adds the cells that repair adds before the incremental
# placement, and remove_fence takes it away after.
proc fence_to_rows {} {
  set block [ord::get_db_block]
  lassign [spine_span] low high
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block rows_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $low [$core yMin] $high [$core yMax]
  odb::dbGroup_create $region rows_fence
  fence_new_cells
}
proc fence_new_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup rows_fence]
  if {$group eq "NULL"} {
    return
  }
  lassign [spine_span] low high
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED PLACED} && ![[$inst getMaster] isBlock] &&
        [$inst getGroup] eq "NULL" && ![edge_port_cell $inst $low $high]} {
      $group addInst $inst
      incr added
    }
  }
  return $added
}
proc remove_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup rows_fence]
  if {$group ne "NULL"} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Legalization. A cell that a repair leaves over a tile or a channel at the top, neither in the spine
# nor beside the tiles at an edge, first moves straight across into the spine, since the legalizer's
# search for a site far away took more than ten minutes there.
proc legalize {} {
  set block [ord::get_db_block]
  lassign [tile_columns] west low high east
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $west || [$box xMin] >= $east} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[$box xMin] < $low} {
      $inst setLocation $low $y
      incr moved
    } elseif {[$box xMax] > $high} {
      $inst setLocation [expr {$high - [$box getDX]}] $y
      incr moved
    }
  }
  if {$moved} {
    puts "legalize: $moved cells moved across into the spine first"
  }
  detailed_placement
}

# Taps and end caps that no longer stand on a row, once rows are removed
proc remove_unrowed_taps {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match TAPCELL* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set on_row 0
      if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
          if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            set on_row 1
            break
          }
        }
      }
      if {!$on_row} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Index of a generated instance, the last number in its hierarchical name
proc instance_index {inst} {
  return [lindex [regexp -all -inline {\d+} [$inst getName]] end]
}

proc compare_index {a b} {
  return [expr {[instance_index $a] - [instance_index $b]}]
}

# DFFHQNx<n> has an SDFHx<n> of the same drive and Vt with the same inverted output
proc scan_master {master} {
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return $master
}

# Port names by pattern, each group in dictionary order
proc pins_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
