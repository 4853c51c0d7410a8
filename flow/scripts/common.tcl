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
  fence_new_cells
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
  if {[catch {detailed_placement} message]} {
    puts "legalize: $message; again with a reach of 200 x 60 um"
    detailed_placement -max_displacement {200 60}
  }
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
proc block_m6_adjustment {} {
  foreach block [env_list BLOCKS] {
    set share [block_m6_share $block]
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
