# Cells and area per module from Yosys's hierarchy statistics
# Usage: tclsh synth_report.tcl SYNTH_STAT REPORT

lassign $argv stat_file report_file

set source [open $stat_file r]
set text [read $source]
close $source

# The design hierarchy table counts each instance with its submodules
set table [string range $text [string first "=== design hierarchy ===" $text] end]
set rows {}
set started 0
foreach line [split $table "\n"] {
  if {[regexp {^\s+(\d+)\s+([0-9][0-9.Ee+-]*)\s+(\S+)$} $line -> cells area name]} {
    set started 1
    # Slang names each elaborated module module$parent.instance
    if {[regexp {^\\?([^$]+)\$(.*)$} $name -> module instance]} {
      lappend rows [list $module $instance $cells $area]
    } else {
      lappend rows [list $name - $cells $area]
    }
  } elseif {$started} {
    break
  }
}

set total_cells [lindex $rows 0 2]
set chip_area [lindex [regexp -all -inline {Chip area for top module '[^']+': ([0-9.]+)} $text] end]

set report [open $report_file w]
puts $report [format "%-24s %-44s %8s %10s" module instance cells area_um2]
foreach row $rows {
  lassign $row module instance cells area
  puts $report [format "%-24s %-44s %8d %10.1f" $module $instance $cells $area]
}
puts $report ""
puts $report "total cells $total_cells, area $chip_area um2 (Liberty areas, macros included)"
close $report
