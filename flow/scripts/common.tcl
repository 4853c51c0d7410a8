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
# A block's place-and-route abstract, without its M6 obstructions (abstract.tcl, global_route.tcl and
# detail_route.tcl say why)
foreach block [env_list BLOCKS] {
  read_lef $::env(BLOCK_DIR)/${block}_pnr.lef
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

# The routed database's last steps: fill of each threshold flavour's implant, the supply connections,
# and the database with its DEF and netlist (final, repair and B0 stages)
proc write_filled_database {} {
  global build_dir
  filler_placement [concat {*}[lmap name {FILLER FILLERxp5} {lmap vt {L R SL} {format %s_ASAP7_75t_%s $name $vt}}]]
  global_connect
  check_placement -verbose
  write_db $::env(OUTPUT)
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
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

# The side of a cell that alone drives or reads a port outside the spine, west or east: a port
# buffer, which stays by its pin. Empty for any other cell. A net with more cells on it is a clock or a
# port that buffer_ports left: in run 009 the fab_clk port at the west edge made all 617 stream FIFO
# entry flops edge cells, and the global placer put them beside the west tiles, whose nets then
# crossed the tiles to the FIFO's logic in the spine.
proc edge_port_side {inst low high} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 1} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$box xMax] < $low} {
        return west
      }
      if {[$box xMin] > $high} {
        return east
      }
    }
  }
  return ""
}

# The top has rows in its spine and beside the tiles at the west and east edges (pdn_top.tcl), and the
# global placer spreads cells over the tiles and the channels as well, since it does not read rows.
# Fences keep every cell but the edge ports' buffers in the spine, and those buffers in the rows at
# their own edge: unfenced, the placer left the buffer of res_ready over the east tile, the legalizer
# moved it into the spine, and the port's own driver then drove 27 fF across the tile (run 010).
# fence_to_rows makes the fences at global placement, fence_new_cells adds the cells that repair adds
# before the incremental placement, and remove_fence takes them away after.
proc fence_to_rows {} {
  set block [ord::get_db_block]
  lassign [tile_columns] west low high east
  set core [$block getCoreArea]
  foreach {name x0 x1} [list rows_fence $low $high edge_fence_west [$core xMin] $west \
                          edge_fence_east $east [$core xMax]] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box [fence_boxes $x0 $x1 [$core yMin] [$core yMax]] {
      odb::dbBox_create $region {*}$box
    }
    odb::dbGroup_create $region $name
  }
  # The global placer counts a fixed macro inside a fence only if the macro belongs to it: without
  # that it put 6,082 cells over the reference store's SRAMs (run 010)
  set group [$block findGroup rows_fence]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni [env_list BLOCKS]} {
      set box [$inst getBBox]
      if {[$box xMin] >= $low && [$box xMax] <= $high} {
        $group addInst $inst
      }
    }
  }
  puts "fence: [fence_edge_registers] port registers and their port logic in the edge fences"
  fence_new_cells
}
# Port registers at their edge. The result outputs left the merger's port registers in the spine and
# crossed the east tiles to the east edge on wires that carry no buffer (output setup -116.0 ps at
# res_data[51], run 016). EDGE_REGISTERS names a side and the instance patterns of the port registers
# that stand at it; those registers join the side's fence with the logic between them and the
# side's ports: the cells that drive the ports from the registers, and the cells from the ports'
# inputs to the registers' data pins. The registers' data from the spine then crosses the tile as a
# wire with a whole cycle. Other cells that the inputs reach stay in the spine.
proc fence_edge_registers {} {
  set block [ord::get_db_block]
  set added 0
  foreach {side patterns} [env_list EDGE_REGISTERS] {
    set group [$block findGroup edge_fence_$side]
    set registers {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
          lappend registers $inst
          break
        }
      }
    }
    if {![llength $registers]} {
      error "fence: no register matches EDGE_REGISTERS $patterns"
    }
    set cells [dict create]
    set data_pins {}
    foreach inst $registers {
      dict set cells [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
          lappend data_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    # comb cells from the registers to the side's outputs, and from its inputs to the registers
    set outputs {}
    set inputs {}
    lassign [tile_columns] west low high east
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set box [$bterm getBBox]
      set at [expr {[$box xMax] < $low ? "west" : ([$box xMin] > $high ? "east" : "")}]
      if {$at ne $side} {
        continue
      }
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [get_ports [$bterm getName]]
      } else {
        lappend inputs [get_ports [$bterm getName]]
      }
    }
    set from_registers [dict create]
    foreach cell [get_fanout -from [get_pins -of_objects [lmap inst $registers {get_cells [$inst getName]}] -filter "direction == output"] -flat -only_cells] {
      dict set from_registers [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $outputs -flat -only_cells] {
      set name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [dict exists $from_registers $name] && ![[$inst getMaster] isSequential]} {
        dict set cells $name $inst
      }
    }
    if {[llength $inputs] && [llength $data_pins]} {
      set to_registers [dict create]
      foreach cell [get_fanin -to $data_pins -flat -only_cells] {
        dict set to_registers [get_full_name $cell] 1
      }
      foreach cell [get_fanout -from $inputs -flat -only_cells] {
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [dict exists $to_registers $name] && ![[$inst getMaster] isSequential]} {
          dict set cells $name $inst
        }
      }
    }
    dict for {name inst} $cells {
      if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr added
      }
    }
  }
  return $added
}
# The pieces of a fence that no other macro covers, with its halo. With the reference store's SRAMs
# inside the spine's fence, the global placer put the stream FIFO's cells over them, and the
# legalizer failed on 49 of those (run 010).
proc fence_boxes {x0 x1 y0 y1} {
  set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : {1.0 0.54}}]
  set hx [dbu [lindex $halo 0]]
  set hy [dbu [lindex $halo 1]]
  set macros {}
  set cuts [list $y0 $y1]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set m [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
    if {[lindex $m 2] <= $x0 || [lindex $m 0] >= $x1 || [lindex $m 3] <= $y0 || [lindex $m 1] >= $y1} {
      continue
    }
    lappend macros $m
    lappend cuts [expr {max($y0, [lindex $m 1])}] [expr {min($y1, [lindex $m 3])}]
  }
  set cuts [lsort -integer -unique $cuts]
  set boxes {}
  foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
    set spans [list [list $x0 $x1]]
    foreach m $macros {
      lassign $m mx0 my0 mx1 my1
      if {$my1 <= $bottom || $my0 >= $top} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span a b
        if {$mx1 <= $a || $mx0 >= $b} {
          lappend cut $span
          continue
        }
        if {$mx0 > $a} {
          lappend cut [list $a $mx0]
        }
        if {$mx1 < $b} {
          lappend cut [list $mx1 $b]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      if {[lindex $span 1] - [lindex $span 0] >= [dbu 1.0]} {
        lappend boxes [list [lindex $span 0] $bottom [lindex $span 1] $top]
      }
    }
  }
  return $boxes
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
        [$inst getGroup] eq "NULL"} {
      set side [edge_port_side $inst $low $high]
      # a repair buffer between cells of one edge's fence stays at that edge
      if {$side eq ""} {
        set groups [dict create]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          foreach other [$net getITerms] {
            set owner [[$other getInst] getGroup]
            if {[$other getInst] ne $inst && $owner ne "NULL"} {
              dict set groups [$owner getName] 1
            }
          }
        }
        if {[dict size $groups] == 1 && [string match edge_fence_* [lindex [dict keys $groups] 0]]} {
          set side [string range [lindex [dict keys $groups] 0] 11 end]
        }
      }
      if {$side eq ""} {
        $group addInst $inst
      } else {
        [$block findGroup edge_fence_$side] addInst $inst
      }
      incr added
    }
  }
  return $added
}
# Each port buffer in an edge's fence moves level with its pin. The global placer put them anywhere in
# their fence's height, between the pin and their loads: with the west pins spread over 350 um, a
# stream input then crossed the west tile three times, out to the spine, back to its buffer and on
# to the FIFO (-78 ps after the clock tree, run 011).
proc pull_port_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  # A buffer of a pin on the south or north edge moves onto its pin's column: the placer put the
  # scan outputs' buffers by the tiles' pins, 228 um from their own, where repair does not reach the
  # port's net (443 ps at scan_out[0] at placement, run 017)
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
      continue
    }
    set box [$bterm getBBox]
    set die [$block getDieArea]
    if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set y [expr {[$box yMin] <= [$die yMin] ? [$core yMin] : [$core yMax] - [[$inst getBBox] getDY]}]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
    incr moved
  }
  foreach side {west east} {
    set group [$block findGroup edge_fence_$side]
    if {$group eq "NULL"} {
      continue
    }
    foreach inst [$group getInsts] {
      set pin_y ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] == 1} {
          set box [[lindex [$net getBTerms] 0] getBBox]
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {$pin_y eq ""} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$pin_y - [[$inst getBBox] getDY] / 2}]
      incr moved
    }
  }
  return $moved
}

# The global placer left the result port's registers in the east fence spread along the whole edge,
# some 280 um from their pins (a trial of run 017). Every other cell of an edge fence takes the
# height of the port buffer that it reaches first through the fence's cells, over nets of up to
# eight pins, and the cells that reach none take the mean height of the fence's port buffers.
proc pull_edge_cells {} {
  set block [ord::get_db_block]
  set moved 0
  foreach side {west east} {
    set group [$block findGroup edge_fence_$side]
    if {$group eq "NULL"} {
      continue
    }
    set height [dict create]
    set queue {}
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
          dict set height [$inst getName] [lindex [$inst getLocation] 1]
          lappend queue $inst
          break
        }
      }
    }
    if {![llength $queue]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $height]] / [dict size $height]}]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set y [dict get $height [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 8} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[$cell getGroup] eq $group && ![dict exists $height [$cell getName]]} {
            dict set height [$cell getName] $y
            lappend queue $cell
          }
        }
      }
    }
    foreach inst [$group getInsts] {
      set y [expr {[dict exists $height [$inst getName]] ? [dict get $height [$inst getName]] : $mean}]
      lassign [$inst getLocation] x old
      if {$y != $old} {
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  return $moved
}

# Each fenced cell that lies outside its fence moves to the nearest place inside one of the fence's
# boxes. Placing the whole design again after repair_design (run 010's way) left the repair's 7,161
# buffers where the new placement no longer wanted them, and setup at -365 ps after it (run 011).
proc move_into_fences {} {
  set count 0
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$group getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set cell [$inst getBBox]
      set w [$cell getDX]
      set h [$cell getDY]
      set best {}
      foreach box $boxes {
        if {[$box getDX] < $w || [$box getDY] < $h} {
          continue
        }
        set x [expr {min(max([$cell xMin], [$box xMin]), [$box xMax] - $w)}]
        set y [expr {min(max([$cell yMin], [$box yMin]), [$box yMax] - $h)}]
        set distance [expr {abs($x - [$cell xMin]) + abs($y - [$cell yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
      if {$best ne "" && [lindex $best 0] > 0} {
        lassign $best distance x y
        lassign [$inst getLocation] lx ly
        $inst setLocation [expr {$lx + $x - [$cell xMin]}] [expr {$ly + $y - [$cell yMin]}]
        incr count
      }
    }
  }
  return $count
}
proc remove_fence {} {
  set block [ord::get_db_block]
  foreach name {rows_fence edge_fence_west edge_fence_east} {
    set group [$block findGroup $name]
    if {$group ne "NULL"} {
      set region [$group getRegion]
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
      odb::dbRegion_destroy $region
    }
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
  # The global placer reads a fence as its bounding box, so it puts cells over the reference store's
  # SRAMs in the spine as well, and the legalizer failed on 49 of them (run 010). At a level with
  # hardened blocks, a cell over another macro first moves to that macro's nearest side.
  if {[env_list BLOCKS] ne ""} {
    set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : {1.0 0.54}}]
    set hx [dbu [lindex $halo 0]]
    set hy [dbu [lindex $halo 1]]
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni [env_list BLOCKS]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] \
                          [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
      }
    }
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach m $macros {
        lassign $m mx0 my0 mx1 my1
        if {[$box xMax] <= $mx0 || [$box xMin] >= $mx1 || [$box yMax] <= $my0 || [$box yMin] >= $my1} {
          continue
        }
        lassign [$inst getLocation] x y
        set choices [list \
          [list [expr {[$box xMax] - $mx0}] [expr {$mx0 - [$box getDX]}] $y] \
          [list [expr {$mx1 - [$box xMin]}] $mx1 $y] \
          [list [expr {[$box yMax] - $my0}] $x [expr {$my0 - [$box getDY]}]] \
          [list [expr {$my1 - [$box yMin]}] $x $my1]]
        lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
        $inst setLocation $new_x $new_y
        incr moved
        break
      }
    }
    if {$moved} {
      puts "legalize: $moved cells moved off the macros first"
    }
  }
  # In the spine the cells that come across from the tiles can crowd the store's SRAMs: after the
  # top's first clock tree, 10 wire buffers found no site within the legalizer's default reach (run 011)
  set origins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set origins [$inst getName] [$inst getLocation]
    }
  }
  if {[catch {detailed_placement} message]} {
    puts "legalize: $message; again with a reach of 200 x 60 um"
    detailed_placement -max_displacement {200 60}
  }
  # the largest move that the legalizer made, for every placement stage's log
  set largest {0 -}
  dict for {name origin} $origins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $origin x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance > [lindex $largest 0]} {
      set largest [list $distance $name]
    }
  }
  puts [format "legalize: largest displacement %.1f um at %s" [um [lindex $largest 0]] [lindex $largest 1]]
}

# Nets that cross a tile get a strong driver on their own side and a buffer on the far side. The tiles
# close M1 to M5 and two of every three M6 tracks, so a wire across one carries no buffer; repair
# buffers that fell on a tile were moved to the spine's or an edge's rows, and the weak drivers behind
# them left 483 pins over the transition limit at the top (run 016). The crossing wire is kept from
# repair (dont_touch): buffers that repair put along it ended in chains at the spine's edge, up to 15
# BUFx2 in a row on a result bit (-1,198.6 ps at placement in a trial of run 017).
set ::crossing_index 0
proc crossing_side {x} {
  lassign $::crossing_columns west low high east
  return [expr {$x < $west ? "west" : ($x > $east ? "east" : ($x >= $low && $x <= $high ? "spine" : "tile"))}]
}
# A new buffer of the given master at a location, driving the given loads from a net of its own
proc crossing_repeater {net loads master x y} {
  set block [ord::get_db_block]
  while {[$block findInst crossing_buffer_$::crossing_index] ne "NULL"} {
    incr ::crossing_index
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] "crossing_buffer_$::crossing_index"]
  set out [odb::dbNet_create $block "crossing_buffer_${::crossing_index}_out"]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $out
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  set group [$block findGroup [dict get {west edge_fence_west east edge_fence_east spine rows_fence tile rows_fence} [crossing_side $x]]]
  if {$group ne "NULL"} {
    $group addInst $repeater
  }
  return $repeater
}
proc drive_tile_crossings {} {
  set block [ord::get_db_block]
  set ::crossing_columns [tile_columns]
  set buffer $::env(CROSSING_BUFFER)
  regexp {^BUFx([0-9]+f?)_ASAP7_75t_(\w+)$} $buffer -> size vt
  set sized 0
  set inserted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    set home [crossing_side [lindex [$inst getLocation] 0]]
    if {$home eq "tile"} {
      continue
    }
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set side [crossing_side [lindex [[$iterm getInst] getLocation] 0]]
      if {$side in [list $home tile]} {
        lappend near $iterm
      } else {
        lappend far $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set side [crossing_side [[$bterm getBBox] xMin]]
      if {$side in [list $home tile]} {
        lappend near $bterm
      } else {
        lappend far $bterm
      }
    }
    if {![llength $far]} {
      continue
    }
    set by_side [dict create]
    foreach load $far {
      if {[$load getObjectType] == $::odb::dbBTermObj} {
        set box [$load getBBox]
        set side [crossing_side [$box xMin]]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set side [crossing_side [lindex [[$load getInst] getLocation] 0]]
        set load_y [lindex [[$load getInst] getLocation] 1]
      }
      dict lappend by_side $side [list $load $load_y]
    }
    lassign $::crossing_columns west low high east
    set width [[[ord::get_db] findMaster $buffer] getWidth]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {$home ne "spine"} {
      # From an edge, the wire crosses level with its driver, a port's buffer at its pin, which takes
      # the crossing size; the far loads hang on a buffer at the spine's edge.
      if {![llength $near] && [regexp {^BUFx} $master]} {
        if {$master ne $buffer} {
          replace_cell [$inst getName] $buffer
          incr sized
        }
        set wire $net
      } else {
        set wire [[[crossing_repeater $net $far $buffer $x $y] findITerm Y] getNet]
        incr inserted
      }
      set landing_x [expr {$home eq "west" ? $low : $high - $width}]
      crossing_repeater $wire $far $buffer $landing_x $y
      incr inserted
      $wire setDoNotTouch 1
      continue
    }
    # From the spine, the wire crosses level with its far loads: a buffer at the spine's edge at their
    # height drives across to a buffer at the far edge. Crossing at the driver's height put the wires
    # of drivers that stand together into the same few M6 tracks over a tile, and the global route
    # overflowed by 8,293 (run 017).
    dict for {side items} $by_side {
      set loads [lmap item $items {lindex $item 0}]
      set cross_y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
      set launch_x [expr {$side eq "west" ? $low : $high - $width}]
      set landing_x [expr {$side eq "west" ? $west - $width : $east}]
      set launch [crossing_repeater $net $loads $buffer $launch_x $cross_y]
      set wire [[$launch findITerm Y] getNet]
      crossing_repeater $wire $loads $buffer $landing_x $cross_y
      incr inserted 2
      $wire setDoNotTouch 1
    }
  }
  puts "drive_tile_crossings: $sized drivers of nets across a tile sized up, $inserted buffers inserted"
  return [expr {$sized + $inserted}]
}

# Buffers that stand more than FAR um outside the box of the other pins on their input
# and output nets are taken out, so that repair_design buffers those nets again where they run. At the
# top a repair buffer that the fences and legalization put 370 um from its load left 962 ps of
# transition at it (run 016).
proc remove_far_buffers {far} {
  set block [ord::get_db_block]
  set limit [dbu $far]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box {}
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [[$other getInst] getLocation] x y
        }
        set box [expr {$box eq {} ? [list $x $y $x $y] :
          [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
                [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
      }
      foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box [expr {$box eq {} ? [list $x $y $x $y] :
          [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
                [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
      }
    }
    if {$clock || $box eq {} || [$inst isDoNotTouch]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign $box x0 y0 x1 y1
    set outside [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$outside > $limit} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "remove_far_buffers: [llength $names] buffers more than $far um outside their nets' pins taken out"
  return [llength $names]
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

# The copies of a hardened block, and its closed M6 tracks from the abstract (abstract.tcl)
proc block_insts {name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend insts $inst
    }
  }
  return $insts
}
proc block_m6_file {name} {
  set path $::env(BLOCK_DIR)/${name}_m6.obs
  if {![file exists $path]} {
    error "no closed M6 track list for $name: $path"
  }
  return $path
}
proc block_m6_share {name} {
  set file [open [block_m6_file $name]]
  set share ""
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "closed_share"} {
      set share [lindex $line 1]
    }
  }
  close $file
  if {$share eq ""} {
    error "no closed_share line in [block_m6_file $name]"
  }
  return $share
}
# Routing obstructions on M6 over each copy of a block, one a closed track, mirrored with the copy
proc block_m6_obstructions {name} {
  set master [[ord::get_db] findMaster $name]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set file [open [block_m6_file $name]]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string is integer -strict [lindex $line 0]]} {
      lassign $line low high
      odb::dbBox_create $master $m6 0 $low [$master getWidth] $high
      incr count
    }
  }
  close $file
  puts "M6 obstructions on $name: $count"
  return $count
}

# Over each block, M6 keeps only the tracks that the block leaves open. The block's abstract for
# place and route has no M6 obstructions, since the global router widens each one by the spacing and
# so closed the open tracks between them as well; the capacity there is lowered by the closed share
# instead, and the detailed route puts the closed tracks back as obstructions (detail_route.tcl).
# Where a block's supply strap pin already leaves no capacity, the router reports an underflow
# (GRT-0113) and counts that edge as free: those edges lie under the straps and lead nowhere.
# M6_REGION_ADJUSTMENT replaces the closed share. The global router's gcells over a tile are 0.57 um
# high and hold about 3 free M6 tracks, and with the tile's M6 straps the router already counts about
# 3 there: the closed share of 0.657 on top left it 1 track a gcell and 9,448 overflow over the west
# tiles, 0.35 the same, and 0.30 gave it 2 and 37 overflow on the same placement (run 017).
proc block_m6_adjustment {} {
  foreach block [env_list BLOCKS] {
    set share [expr {[env_list M6_REGION_ADJUSTMENT] ne "" ? $::env(M6_REGION_ADJUSTMENT) : [block_m6_share $block]}]
    foreach inst [block_insts $block] {
      set box [$inst getBBox]
      set_global_routing_region_adjustment [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \
        -layer M6 -adjustment $share
    }
    puts "global_route: M6 over [llength [block_insts $block]] $block copies lowered by $share"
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
