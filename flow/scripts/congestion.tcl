# Global route for its report only: congestion by layer and M5/M6 use over the row 0 band

source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $build_dir/3_congestion.drc

# Where each unit's cells landed: the middle 90% of their y positions
proc spread {pattern} {
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend ys [lindex [$inst getLocation] 1]
    }
  }
  set ys [lsort -integer $ys]
  return [list [lindex $ys [expr {[llength $ys] / 20}]] [lindex $ys [expr {[llength $ys] * 19 / 20}]]]
}
set units {
  "frame buffer banks" frames/bank_group*
  "switch layer 2" frames/layer/*
  "row 0" first_row/*
  "row 1" middle_row??1??.*
  "row 2" middle_row??2??.*
  "row 3" middle_row??3??.*
  "last row" last_row/*
  "result unit" results/*
}
set report [open $build_dir/3_congestion.rpt w]
puts $report [format "%-20s %s" unit "y from to (um), 90% of cells"]
foreach {unit pattern} $units {
  lassign [spread $pattern] low high
  if {$low ne ""} {
    puts $report [format "%-20s %7.1f %7.1f" $unit [um $low] [um $high]]
  }
}

# Row 0 band: from the top of the frame buffer to where 95% of the first row's cells end
set low 0
foreach bank [instances_of fakeregfile_64x64] {
  set low [expr {max($low, [[$bank getBBox] yMax])}]
}
set high [lindex [spread first_row/*] 1]

# Global-route capacity and use summed over the gcells whose lower edge lies in a y range
proc layer_use {layer low high} {
  set grid [[ord::get_db_block] getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set capacity 0.0
  set usage 0.0
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set y [lindex $grid_y $j]
    if {$y < $low || $y >= $high} {
      continue
    }
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
    }
  }
  return [list $capacity $usage]
}

puts $report [format "\nglobal-route use, row 0 band from y %.1f to %.1f um against the whole block" [um $low] [um $high]]
puts $report [format "%-6s %10s %10s %8s %10s %10s %8s" layer capacity usage use capacity usage use]
set die [$block getDieArea]
foreach name {M2 M3 M4 M5 M6} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  lassign [layer_use $layer $low $high] band_capacity band_usage
  lassign [layer_use $layer [$die yMin] [$die yMax]] capacity usage
  puts $report [format "%-6s %10.0f %10.0f %7.1f%% %10.0f %10.0f %7.1f%%" $name \
    $band_capacity $band_usage [expr {100.0 * $band_usage / max($band_capacity, 1.0)}] \
    $capacity $usage [expr {100.0 * $usage / max($capacity, 1.0)}]]
}
close $report
puts [exec cat $build_dir/3_congestion.rpt]
