# Detailed route and the antenna check

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The closed M6 tracks on each block's master, which its place-and-route abstract leaves out for the
# global router (global_route.tcl)
foreach name [env_list BLOCKS] {
  block_m6_obstructions $name
}
# The last optimization pass: 64 by default; a level may stop earlier so that its run ends with a
# database and a violation report in a known time (DRT_END_ITER)
set end_iter 64
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  set end_iter $::env(DRT_END_ITER)
}
set closures {}
if {[env_list CHANNEL_M6_CLOSED] ne ""} {
  source [file dirname [info script]]/grt_regions.tcl
  set closures [close_channel_m6]
}
detailed_route -droute_end_iter $end_iter -verbose 1 -output_drc $build_dir/5_route.drc
foreach closure $closures {
  odb::dbObstruction_destroy $closure
}

# The kit's technology LEF states no antenna rules and its libraries have no diode, so there is
# nothing to repair; the check is kept so that its report shows that
check_antennas -report_file $build_dir/5_route.antenna.rpt

write_db $::env(OUTPUT)
