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

# Each threshold flavour needs fill of its own implant
filler_placement [concat {*}[lmap name {FILLER FILLERxp5} {lmap vt {L R SL} {format %s_ASAP7_75t_%s $name $vt}}]]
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
