# Global route and repair on its parasitics

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The top routes mostly in channels and over the tiles on M6 and M7, so it takes less derating
set_global_routing_layer_adjustment M2-$top_layer [expr {[env_list LAYER_ADJUSTMENT] ne "" ? $::env(LAYER_ADJUSTMENT) : 0.25}]
source [file dirname [info script]]/grt_regions.tcl
block_region_adjustments
# GLOBAL_ROUTE_ARGS lets a level finish with congestion left, for the detailed router and its report.
# RESISTANCE_AWARE=1 lets the first global route weigh each layer's resistance in its layer
# assignment: at the top it took setup at global route from -47.3 to -9.3 ps before any repair, and
# the merger's record nets off M2 and M3 (run 019)
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_grt.congestion.rpt -verbose \
  {*}[env_list GLOBAL_ROUTE_ARGS] {*}[expr {[env_list RESISTANCE_AWARE] eq "1" ? "-resistance_aware" : ""}]

# Repair on global-route parasitics, both corners
estimate_parasitics -global_routing
# The SDC takes each port budget's reference register (at_mean_arrival) when it is read. Sign-off
# reads it after the parasitics; read before them, the top's reference was 30.4 ps after the mean
# and its setup at this stage -14.4 ps against sign-off's +0.4 ps (run 023). SDC_AFTER_PARASITICS
# reads it again here.
if {[env_list SDC_AFTER_PARASITICS] eq "1"} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
if {[env_list CROSSING_BUFFER] ne ""} {
  drive_tile_crossings
}
legalize
global_route -end_incremental -congestion_report_file $build_dir/5_grt.incremental.rpt \
  {*}[env_list GLOBAL_ROUTE_ARGS]

estimate_parasitics -global_routing
# SETUP_MARGIN (ps): slack that setup repair keeps beyond the SDC's uncertainty, where sign-off's
# timing of a level is known to read worse than the flow's
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes [expr {[env_list SETUP_PASSES] ne "" ? $::env(SETUP_PASSES) : 100}] \
  -setup_margin [expr {[env_list SETUP_MARGIN] ne "" ? $::env(SETUP_MARGIN) : 0}]
# With both corners loaded, OpenSTA gives a divided clock the slow corner's latency up to its gate
# at the fast corner too: the top's axil_clk registers showed 230 ps of hold misses that a session
# with the fast corner alone does not have, and the paths from axil_clk to core_clk took 1,654 hold
# buffers that left them 204 to 240 ps over at FF alone (run 009). Hold to and from the clocks listed
# in HOLD_UNREPAIRED_CLOCKS is left to sign-off, which loads one corner at a time.
foreach clock [env_list HOLD_UNREPAIRED_CLOCKS] {
  set_false_path -hold -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/5_grt.incremental.rpt \
  {*}[env_list GLOBAL_ROUTE_ARGS]

check_placement -verbose
global_connect

estimate_parasitics -global_routing
write_db $::env(OUTPUT)
report_stage 5_grt [list "hold WNS (fast)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] \
  "hold WNS (slow)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/5_grt.rpt
