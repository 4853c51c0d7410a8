# Hold repair at the fast corner alone, after global route
#
# With both corners in one session, OpenSTA gives a divided clock the slow corner's latency up to its
# gate at the fast corner too, so the stages that load both leave hold to and from those clocks
# unrepaired (HOLD_UNREPAIRED_CLOCKS, global_route.tcl). Sign-off loads one corner at a time and found
# 56 such endpoints at FF, down to -68.2 ps, on scan hops from axil_clk registers into core_clk ones
# (run 013). This session loads the fast corner alone (CORNERS=fast), where the divided clock's
# latency is its own, takes the global route's guides from the database and repairs hold on every
# endpoint; a global route of its own gave other wires than the stage before (s_axis_tready's wire to
# its port 202 ps at FF against 123 ps at SS, run 015).
# Setup is not seen here: the paths it lengthens are short hold paths, and sign-off judges setup.

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
if {$corners ne "fast"} {
  error "hold_fast.tcl needs CORNERS=fast, not '$corners'"
}
load_design $::env(INPUT)
unset_case_analysis [get_ports scan_en]

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(LAYER_ADJUSTMENT)
source [file dirname [info script]]/grt_regions.tcl
block_region_adjustments
# the global route of the database's guides
global_route -start_incremental
estimate_parasitics -global_routing
if {[env_list SDC_AFTER_PARASITICS] eq "1"} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
}

set before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "hold_fast: hold WNS before repair %.1f ps" $before]
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/5_hold.before.rpt
report_checks -path_delay min -digits 1 >> $build_dir/5_hold.before.rpt

set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
puts "hold_fast: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"
legalize
# The incremental route stopped once on a spine net with GRT-0183 (heap underflow in the 3D maze
# route, run 021). The whole design is then routed globally again, which changes its wires (hold -18.2
# ps at FF after the repair in that run), so hold is repaired once more on the new wires.
set attempt 0
while {[catch {global_route -end_incremental -congestion_report_file $build_dir/5_hold.incremental.rpt \
      {*}[env_list GLOBAL_ROUTE_ARGS]} message]} {
  if {[incr attempt] > 2} {
    error "hold_fast: incremental global route stopped again: $message"
  }
  puts "hold_fast: incremental global route stopped ($message), routing every net again"
  global_route -congestion_report_file $build_dir/5_hold.congestion.rpt {*}[env_list GLOBAL_ROUTE_ARGS] \
    {*}[expr {[env_list RESISTANCE_AWARE] eq "1" ? "-resistance_aware" : ""}]
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
  legalize
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
if {[env_list STRAIGHT_CROSSINGS] eq "1"} {
  source [file dirname [info script]]/crossing_guides.tcl
  straighten_west_crossings
}
write_db $::env(OUTPUT)
report_stage 5_hold [list "hold WNS before" [format "%.1f ps" $before] "hold WNS (fast)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]]
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/5_hold.rpt
