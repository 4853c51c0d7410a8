# Design repair against the SDC's transition limit, setup repair, then detailed placement

set ::env(CORNERS) slow
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# The row stage misses by up to 143 ps after repair_design alone (runs/002_tile_placement.rst);
# sizing and buffering at placement closes it for 0.4% of area
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200

legalize
# Buffers that legalization left far from their nets are taken out and their nets repaired again
if {[env_list FAR_BUFFER] ne "" && [remove_far_buffers $::env(FAR_BUFFER)]} {
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  legalize
}
if {[env_list CROSSING_BUFFER] ne "" && [drive_tile_crossings]} {
  legalize
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
# buffers from the repairs take their supplies by the rules that the grid stage stored
global_connect
write_db $::env(OUTPUT)
report_stage 3_place
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/3_place.rpt
