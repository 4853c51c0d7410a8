# Hold slack at every SRAM input pin at the fast corner with the B0 stepping's 10 ps of hold
# uncertainty, and the cells that a B0 ECO would add there: one delay cell per failing net driver.
# Run as: ODB=... SPEF=... DESIGN_NAME=... SDC_FILE=... SRAM_MACROS=... ASAP7_USE_VT=... DONT_USE_CELLS=
#   openroad -no_init -exit -threads 3 scripts/sram_hold.tcl

set ::env(CORNERS) fast
set ::env(BUILD_DIR) [file dirname $::env(ODB)]
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/scripts/common.tcl
load_design $::env(ODB)
if {![file readable $::env(SPEF)]} {
  puts "sram_hold: FAIL no SPEF at $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)
set_clock_uncertainty -hold 10 [all_clocks]

set pins 0
set failing 0
set worst 1e9
set worst_pin ""
set drivers [dict create]
foreach master $::env(SRAM_MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin slack_min] eq ""} {
        continue
      }
      incr pins
      set slack [get_property $pin slack_min]
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
      if {$slack < 0} {
        incr failing
        set net [get_nets -of_objects $pin]
        dict set drivers [get_full_name $net] 1
      }
    }
  }
}
if {$pins == 0} {
  puts "sram_hold: FAIL no SRAM input pin found"
  exit 1
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
puts [format "SRAM input pins %d, worst hold slack %.1f ps at %s" $pins $worst $worst_pin]
puts [format "failing pins %d on %d nets: about %d cells for the B0 ECO, %.2f%% of %d logic cells" \
  $failing [dict size $drivers] [dict size $drivers] [expr {100.0 * [dict size $drivers] / $cells}] $cells]
puts [format "sram_hold: %s worst %.1f ps at FF with 10 ps uncertainty, %d of %d pins failing" \
  [expr {$failing == 0 ? "PASS" : "FAIL"}] $worst $failing $pins]
exit [expr {$failing > 0}]
