# Views of the block for the top: Liberty for one corner a session, and the LEF abstract

set ::env(CORNERS) $::env(CORNER)
# The SDC leaves out set_driving_cell for this view, whose delay would otherwise enter every arc
set ::timing_model_view 1
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design \
  $build_dir/${design}_$::env(CORNER).lib

if {$::env(CORNER) ne "slow"} {
  exit
}

# LEF abstracts. M1 to M5 are closed, M4 up to the pins on the east edge. On M6 only the block's own
# tracks are closed, one narrow obstruction a track, so that the top routes across the block on the
# free third and the supply straps, which are pins. That is $design.lef, the hand-off abstract.
#
# The global router widens each obstruction by the layer's spacing, so that a free track between two
# closed ones counts as closed too: with $design.lef it saw no horizontal capacity over the tiles at
# all, and every bus across a tile was overflow (run 009). The top's own stages therefore read
# ${design}_pnr.lef, the same abstract without the M6 obstructions; the top's global route lowers the
# M6 capacity over each tile by the closed share instead (global_route.tcl), and its detailed route
# puts the closed tracks back as routing obstructions from ${design}_m6.obs (detail_route.tcl), a
# list of the closed tracks in database units, y from the block's origin.
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set m6 [[[ord::get_db] getTech] findLayer M6]

proc lef_rect {rect} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

set head {}
lappend head "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
lappend head "MACRO $design"
lappend head "  CLASS BLOCK ;"
lappend head "  ORIGIN 0 0 ;"
lappend head "  FOREIGN $design 0 0 ;"
lappend head [format "  SIZE %.3f BY %.3f ;" $width $height]
lappend head "  SYMMETRY X Y ;"

# Pins
set strap_spans {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND CLOCK}} {
    set use SIGNAL
  }
  set direction [string map {FEEDTHRU INOUT} [$bterm getIoType]]
  lappend head "  PIN [$bterm getName]"
  lappend head "    DIRECTION $direction ;"
  lappend head "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    lappend head "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend head "      LAYER [$layer getName] ;"
      lappend head "        [lef_rect $box]"
      if {$layer eq $m6} {
        lappend strap_spans [list [$box yMin] [$box yMax]]
      }
    }
    lappend head "    END"
  }
  lappend head "  END [$bterm getName]"
}

# Obstructions
lappend head "  OBS"
foreach layer {M1 M2 M3 M5} {
  lappend head "    LAYER $layer ;"
  lappend head "      [lef_rect $die]"
}
lappend head "    LAYER M4 ;"
lappend head [format "      RECT 0.000 0.000 %.3f %.3f ;" [expr {$width - 0.32}] $height]
set m6_lines [list "    LAYER M6 ;"]
set m6_obs {}
set half_width [expr {[$m6 getWidth] / 2}]
set grid [$block findTrackGrid $m6]
foreach y [$grid getGridY] {
  set low [expr {$y - $half_width}]
  set high [expr {$y + $half_width}]
  set under_strap 0
  foreach span $strap_spans {
    if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
      set under_strap 1
    }
  }
  if {!$under_strap} {
    lappend m6_lines [format "      RECT 0.000 %.3f %.3f %.3f ;" [um $low] $width [um $high]]
    lappend m6_obs "$low $high"
  }
}
set tail [list "  END" "END $design\n\nEND LIBRARY"]

set lef [open $build_dir/$design.lef w]
puts $lef [join [concat $head $m6_lines $tail] \n]
close $lef
set lef [open $build_dir/${design}_pnr.lef w]
puts $lef [join [concat $head $tail] \n]
close $lef
# The share of the M6 tracks off the supply straps that the block closes, for the global router
set pitch [$m6 getPitch]
set strap_tracks 0
foreach span $strap_spans {
  incr strap_tracks [expr {int(ceil(double([lindex $span 1] - [lindex $span 0]) / $pitch))}]
}
set open_tracks [expr {[$die yMax] / $pitch - $strap_tracks - [llength $m6_obs]}]
set share [format %.3f [expr {double([llength $m6_obs]) / ([llength $m6_obs] + $open_tracks)}]]
set obs [open $build_dir/${design}_m6.obs w]
puts $obs "# $design: closed M6 tracks, y low and high in database units, across the full width [$die xMax]"
puts $obs "closed_share $share"
puts $obs [join $m6_obs \n]
close $obs
puts "abstract: [llength $m6_obs] M6 tracks closed, $open_tracks open, $strap_tracks under [llength $strap_spans] strap pins (closed share $share)"
