# Threshold recovery, fill, extraction and the hand-off views of a routed level

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

# Parasitics from the extraction session; neither threshold swaps nor fill change a wire, so they
# hold for the final database
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

source [file dirname [info script]]/vt_recovery.tcl

write_filled_database

report_stage 6_final [list "hold WNS (fast)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] \
  "hold WNS (slow)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/6_final.rpt
