# Guides of the west crossings along their own M6 row
#
# The global router sees the broadcast bus climb over the west tiles' east edge beside the channel
# between them, where the tiles' bc_data pins are, and counts that M6 as full. Its congestion
# iterations then send about a fifth of the west crossings round through the channel, with 30 um of
# M3 at each end (74 of 331 nets, landing buffers up to 357.7 ps at SS, run 023). The detailed route
# reaches those pins on M4 from the spine, so the crossings' own M6 tracks stay free there. A west
# crossing whose guides leave the rows between its two buffers gets new ones: a stack at each end,
# M6 along its driver's row and, where its landing buffer sits on another row, M7 in the landing
# column.

proc gcell_index {boundaries value} {
  set index 0
  foreach boundary [lrange $boundaries 1 end] {
    if {$value < $boundary} {
      break
    }
    incr index
  }
  return $index
}

proc gcell_span {boundaries first last limit} {
  if {$first > $last} {
    lassign [list $first $last] last first
  }
  set high [expr {$last + 1 < [llength $boundaries] ? [lindex $boundaries $last+1] : $limit}]
  return [list [lindex $boundaries $first] $high]
}

proc add_guide {net layer via_layer x_span y_span {terminal 0}} {
  set tech [[ord::get_db] getTech]
  set rect [odb::new_Rect [lindex $x_span 0] [lindex $y_span 0] [lindex $x_span 1] [lindex $y_span 1]]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0]
  if {$terminal} {
    $guide setIsConnectedToTerm 1
  }
}

# Stack from M1 at the pin up to M5, each guide naming the layer above it as its via layer
proc add_stack {net x_span y_span} {
  foreach {layer above} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6} {
    add_guide $net $layer $above $x_span $y_span [expr {$layer eq "M1"}]
  }
}

proc straighten_west_crossings {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set west_edge [$die xMax]
  foreach inst [block_insts [lindex [env_list BLOCKS] 0]] {
    if {[[$inst getBBox] xMax] < $middle} {
      set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    }
  }

  set total 0
  set rewritten 0
  foreach inst [$block getInsts] {
    if {![string match crossing_buffer_* [$inst getName]]} {
      continue
    }
    set load [$inst findITerm A]
    set net [$load getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getBBox] xMax] > $west_edge} {
      continue
    }
    incr total
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    set driver_column [gcell_index $columns $driver_x]
    set driver_row [gcell_index $rows $driver_y]
    set load_column [gcell_index $columns $load_x]
    set load_row [gcell_index $rows $load_y]
    set low [expr {min($driver_row, $load_row) - 1}]
    set high [expr {max($driver_row, $load_row) + 1}]
    set straight 1
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[gcell_index $rows [$box yMin]] < $low || [gcell_index $rows [expr {[$box yMax] - 1}]] > $high} {
        set straight 0
        break
      }
    }
    if {$straight} {
      continue
    }

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set driver_xs [gcell_span $columns $driver_column $driver_column [$die xMax]]
    set driver_ys [gcell_span $rows $driver_row $driver_row [$die yMax]]
    set load_xs [gcell_span $columns $load_column $load_column [$die xMax]]
    set load_ys [gcell_span $rows $load_row $load_row [$die yMax]]
    add_stack $net $driver_xs $driver_ys
    add_guide $net M6 M6 [gcell_span $columns $driver_column $load_column [$die xMax]] $driver_ys
    if {$load_row != $driver_row} {
      add_guide $net M6 M7 $load_xs $driver_ys
      add_guide $net M7 M7 $load_xs [gcell_span $rows $driver_row $load_row [$die yMax]]
      add_guide $net M6 M7 $load_xs $load_ys
    }
    add_stack $net $load_xs $load_ys
    incr rewritten
  }
  puts "straighten_west_crossings: guides of $rewritten of $total west crossings along their driver's M6 row"
}
