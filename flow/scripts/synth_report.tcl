# Cells and area per unit and per module from Yosys's statistics
# Usage: tclsh synth_report.tcl SYNTH_STAT REPORT

lassign $argv stat_file report_file

set source [open $stat_file r]
set text [read $source]
close $source

# Local cells of each elaborated module, the first cell count after its header; the front end names
# the modules module$top.path.to.instance
set locals [dict create]
set name ""
foreach line [split $text "\n"] {
  if {[regexp {^=== (\S+) ===$} $line -> name]} {
    continue
  }
  if {$name ne "" && [regexp {^\s+(\d+)\s+([0-9.Ee+-]+) cells$} $line -> cells area]} {
    if {[regexp {^\\?([^$]+)\$[^.]+\.(.*)$} $name -> module path]} {
      dict set locals $path [list $module $cells $area]
    } else {
      dict set locals "" [list $name $cells $area]
    }
    set name ""
  }
}

# A unit counts its own cells and those of every instance below it
proc unit_total {prefix} {
  set cells 0
  set area 0.0
  dict for {path entry} $::locals {
    if {$prefix eq "" || $path eq $prefix || [string first "$prefix." $path] == 0} {
      incr cells [lindex $entry 1]
      set area [expr {$area + [lindex $entry 2]}]
    }
  }
  return [list $cells $area]
}

set report [open $report_file w]
puts $report [format "%-28s %-24s %8s %10s" unit module cells area_um2]
# Units are the instances that no other elaborated module contains
foreach path [lsort -dictionary [dict keys $locals]] {
  set inner 0
  for {set dot [string first . $path]} {$dot > 0} {set dot [string first . $path [expr {$dot + 1}]]} {
    if {[dict exists $locals [string range $path 0 [expr {$dot - 1}]]]} {
      set inner 1
    }
  }
  if {$path ne "" && !$inner} {
    lassign [unit_total $path] cells area
    puts $report [format "%-28s %-24s %8d %10.1f" $path [lindex [dict get $locals $path] 0] $cells $area]
  }
}
lassign [unit_total ""] cells area
puts $report [format "%-28s %-24s %8d %10.1f" "(whole design)" [lindex [dict get $locals ""] 0] $cells $area]

puts $report [format "\n%-24s %9s %8s %10s" module instances cells area_um2]
set modules [dict create]
dict for {path entry} $locals {
  lassign $entry module cells area
  dict update modules $module totals {
    if {![info exists totals]} {
      set totals {0 0 0.0}
    }
    lassign $totals count sum sum_area
    set totals [list [incr count] [incr sum $cells] [expr {$sum_area + $area}]]
  }
}
foreach module [lsort [dict keys $modules]] {
  lassign [dict get $modules $module] count sum sum_area
  puts $report [format "%-24s %9d %8d %10.1f" $module $count $sum $sum_area]
}
puts $report "\nModule cells are local, without submodules; areas are Liberty areas, SRAMs included."
close $report
