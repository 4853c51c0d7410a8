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
lassign [spread first_row/*] low high

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $report [format "\nglobal-route use over the row 0 band, y %.1f to %.1f um" [um $low] [um $high]]
puts $report [format "%-6s %10s %10s %8s" layer capacity usage use]
foreach name {M2 M3 M4 M5 M6} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  set capacity 0.0
  set usage 0.0
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set y [lindex $grid_y $j]
    if {$y < $low || $y > $high} {
      continue
    }
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
      set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
      set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
    }
  }
  puts $report [format "%-6s %10.0f %10.0f %7.1f%%" $name $capacity $usage [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]]
}
close $report
puts [exec cat $build_dir/3_congestion.rpt]
