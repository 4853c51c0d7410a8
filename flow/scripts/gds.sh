#!/usr/bin/env bash
# GDS of a routed level: its DEF streamed by klayout with the cell and block layouts merged in
# Usage: gds.sh BUILD_DIR DESIGN [BLOCK_GDS ...]   (LEF files in $LEF_FILES)
set -euo pipefail
build=$1
design=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

# Technology with the LEF files that the DEF refers to
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $build/klayout.lyt \
    --lef-files $LEF_FILES \
    --reference-dir $(realpath $build)

# The kit has no layout for the SRAM models, so they stay empty cells
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
gds_files="$gds_files $platform/gds/asap7sc7p5t_28_SL_220121a.gds $*"
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build/6_final.def \
    -rd in_files="$gds_files" \
    -rd seal_file="" \
    -rd out_file=$build/6_final.gds \
    -rd tech_file=$build/klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
