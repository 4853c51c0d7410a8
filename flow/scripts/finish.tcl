# Threshold recovery, fill, extraction and the hand-off views of a routed level

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

# Extraction; fill changes no wire, so these parasitics hold for the final database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

source [file dirname [info script]]/vt_recovery.tcl

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
write_db $::env(OUTPUT)

# Views
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

report_stage 6_final [list "hold WNS (fast)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] \
  "hold WNS (slow)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/6_final.rpt
