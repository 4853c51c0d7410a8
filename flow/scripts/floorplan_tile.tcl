# Tile floorplan: outline from the netlist, frame buffer across the south end, row bands above it

source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

set utilization $::env(CORE_UTILIZATION)
set growth $::env(CELL_GROWTH)
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)
set channel $::env(FRAME_BUFFER_CHANNEL)
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Area to place
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area [scan_master $master]]}]
  }
}
puts [format "floorplan: %.1f um2 of cells (flops as scan flops), %.1f um2 of macros" $cell_area $macro_area]

# The outline is sized for the cell area expected after routing, since port buffers, ties, repair,
# the clock tree and hold buffers come on top of the synthesized cells
set cell_area [expr {$cell_area * $growth}]

set rows [llength [instances_of fakeram7_128x64]]

proc m4_track {y} {
  return [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
}

# Every third M6 track stays free of the tile's own routing: the tile's M6 grid is two patterns of
# three-track pitch. The offset of 0.020 um keeps the free tracks of a mirrored copy on the top's grid
# together with the M4 pins, which a multiple of 0.016 um cannot.
proc reserve_m6_tracks {} {
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set grid [$block findTrackGrid $m6]
  set die [$block getDieArea]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $m6]
  set pitch [dbu 0.064]
  set count [expr {[$die dy] / (3 * $pitch)}]
  foreach offset {0.020 0.084} {
    $grid addGridPatternY [expr {[$die yMin] + [dbu $offset]}] $count [expr {3 * $pitch}]
  }
  $grid addGridPatternX [expr {[$die xMin] + [dbu 0.012]}] [expr {[$die dx] / [dbu 0.048]}] [dbu 0.048]
}

# Units by hierarchy: bank group and column of a bank, row of a context SRAM or a cell
proc bank_position {inst} {
  regexp {bank_group\\\[(\d+)\\\].*bank\\\[(\d+)\\\]} [$inst getName] -> group column
  return [list $group $column]
}

proc row_of {name} {
  if {[string match first_row/* $name]} {
    return 0
  }
  if {[regexp {^middle_row\\\[(\d+)\\\]} $name -> row]} {
    return $row
  }
  if {[string match last_row/* $name]} {
    return [expr {$::rows - 1}]
  }
  return -1
}

proc compare_rows {a b} {
  return [expr {[row_of [$a getName]] - [row_of [$b getName]]}]
}

# Logic of each band north of the frame buffer: switch layer 2 with the address generator, the port
# registers and the configuration port; one band a row; the result unit. The bank groups' own logic
# goes into the channels.
set band_weights [dict create switch 0.0]
for {set row 0} {$row < $rows} {incr row} {
  dict set band_weights $row 0.0
}
dict set band_weights result 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [string match frames/bank_group* $name]} {
    continue
  }
  set row [row_of $name]
  if {$row >= 0} {
    set band $row
  } elseif {[string match results/* $name]} {
    set band result
  } else {
    set band switch
  }
  dict set band_weights $band [expr {[dict get $band_weights $band] + [master_area [scan_master $master]]}]
}
dict for {band weight} $band_weights {
  puts [format "floorplan: band %s, %.1f um2" $band $weight]
}

# Macros by role
set banks [instances_of fakeregfile_64x64]
set contexts [lsort -command compare_rows [instances_of fakeram7_128x64]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set context_master [[lindex $contexts 0] getMaster]
set context_height [um [$context_master getHeight]]
set pair_width [expr {2 * $bank_width + $channel}]
set frame_buffer_width [expr {4 * $pair_width}]
set frame_buffer_height [expr {2 * $bank_height}]

proc build_floorplan {width height} {
  global margin
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  source $::platform_dir/openRoad/make_tracks.tcl
  reserve_m6_tracks
}

# Outline: the core holds cells, taps and macros at the target utilization, 1:2, whole rows.
# Taps depend on the outline, so the outline is derived again once the taps are counted.
set tap_area 0.0
set outline {}
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
  set width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set height [expr {ceil($width * $aspect / $row_height) * $row_height}]
  if {$outline eq [list $width $height]} {
    break
  }
  set outline [list $width $height]
  if {$width < $frame_buffer_width} {
    error "floorplan: core width $width um is below the frame buffer's $frame_buffer_width um"
  }
  puts [format "floorplan: pass %d, core %.3f x %.3f um" $pass $width $height]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    } elseif {[$inst isBlock]} {
      $inst setPlacementStatus UNPLACED
    }
  }
  build_floorplan $width $height
  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]

  # Frame buffer. Bank group g (one y residue) takes the two pairs around channel g, so its lane
  # selects and switch layer 1 sit in that channel. The south row is flipped so that the pins of both
  # rows meet in the middle. place_macro moves each macro up to where its pins meet the M4 tracks,
  # so the north row starts from where the south row ended.
  set y $y0
  foreach north {0 1} {
    set top $y
    foreach bank $banks {
      lassign [bank_position $bank] group column
      if {$column / 2 != $north} {
        continue
      }
      set east [expr {$column % 2}]
      set x [expr {$x0 + $group * $pair_width + $east * ($bank_width + $channel)}]
      set orient [lindex {{R180 MX} {MY R0}} $north $east]
      place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
      set top [expr {max($top, [um [[$bank getBBox] yMax]])}]
    }
    set y [expr {$top + 0.024}]
  }
  set frame_buffer_top $top

  # Row bands above the frame buffer, their heights in proportion to the logic they hold, and each
  # context SRAM at the west end of its band with its pins facing east
  set bottom $frame_buffer_top
  set free_height [expr {$y0 + $height - $bottom}]
  set total_weight [tcl::mathop::+ {*}[dict values $band_weights]]
  dict for {band weight} $band_weights {
    set band_height [expr {$free_height * $weight / $total_weight}]
    if {[string is integer $band]} {
      set context [lindex $contexts $band]
      set y [expr {$bottom + ($band_height - $context_height) / 2}]
      place_macro -macro_name [$context getName] -location [list $x0 $y] -orientation MY
    }
    set bottom [expr {$bottom + $band_height}]
  }

  tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [lindex $::env(MACRO_HALO) 0] -halo_width_y [lindex $::env(MACRO_HALO) 1]
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
  }
}

# Pins on the east edge: broadcast, configuration and command by the frame buffer from the south
# end, results at the north end
set south [pins_matching {bc_* cfg_* ctl_* core_* tile_* scan_*}]
set north [pins_matching {out_*}]
set signals [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]
if {[llength $south] + [llength $north] != [llength $signals]} {
  error "floorplan: [expr {[llength $signals] - [llength $south] - [llength $north]}] pins have no edge group"
}
suppress_message PPL 70
set pin_pitch $::env(PIN_PITCH)
set east [um [[$block getDieArea] xMax]]
set y [expr {$y0 + $margin}]
foreach name $south {
  place_pin -pin_name $name -layer M4 -location [list $east [m4_track $y]] -pin_size {0.24 0.024} \
    -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}
set y [expr {$y0 + $height - $margin - $pin_pitch * [llength $north]}]
foreach name $north {
  place_pin -pin_name $name -layer M4 -location [list $east [m4_track $y]] -pin_size {0.24 0.024} \
    -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

write_db $::env(OUTPUT)
report_stage 2_floorplan
