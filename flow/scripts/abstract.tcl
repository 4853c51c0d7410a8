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

# LEF abstract. M1 to M5 are closed, M4 up to the pins on the east edge. On M6 only the block's own
# tracks are closed, one narrow obstruction a track, so that the top routes across the block on the
# free third and the supply straps, which are pins.
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set m6 [[[ord::get_db] getTech] findLayer M6]

proc lef_rect {rect} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

set lef [open $build_dir/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

# Pins
set strap_spans {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND CLOCK}} {
    set use SIGNAL
  }
  set direction [string map {FEEDTHRU INOUT} [$bterm getIoType]]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      puts $lef "      LAYER [$layer getName] ;"
      puts $lef "        [lef_rect $box]"
      if {$layer eq $m6} {
        lappend strap_spans [list [$box yMin] [$box yMax]]
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
}

# Obstructions
puts $lef "  OBS"
foreach layer {M1 M2 M3 M5} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [lef_rect $die]"
}
puts $lef "    LAYER M4 ;"
puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" [expr {$width - 0.32}] $height]
puts $lef "    LAYER M6 ;"
set half_width [expr {[$m6 getWidth] / 2}]
set grid [$block findTrackGrid $m6]
set closed 0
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
    puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" [um $low] $width [um $high]]
    incr closed
  }
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
puts "abstract: $closed M6 tracks closed, [expr {[llength $strap_spans]}] M6 strap pins"
