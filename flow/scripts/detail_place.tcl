# Design repair against the SDC's transition limit, then detailed placement

set ::env(CORNERS) slow
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $::env(OUTPUT)
report_stage 3_place
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/3_place.rpt
