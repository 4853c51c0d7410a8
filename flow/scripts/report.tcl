# Timing and area of a routed level on its extracted parasitics

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
report_stage $::env(STAGE) [list "hold WNS (fast)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] \
  "hold WNS (slow)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/$::env(STAGE).rpt
