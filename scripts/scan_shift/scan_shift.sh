#!/usr/bin/env bash
# Scan shift check of a placed or routed level, from its database (.odb) or gate netlist (.v)
# Usage: scripts/scan_shift/scan_shift.sh [--case SED] malambo_tile TILE.odb TILE_CHAINS
#        scripts/scan_shift/scan_shift.sh [--case SED] malambo_top TOP.odb TOP_CHAINS TILE.odb TILE_CHAINS
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=3

# A bad-input case edits a copy of the level's netlist, and the trace and the simulation must then fail.
case_file=
if [ "${1:-}" = "--case" ]; then
    case_file=$(realpath "$2")
    shift 2
fi
if [ $# -ne 3 ] && [ $# -ne 5 ]; then
    sed -n '3,4s/^# //p' "$0"
    exit 2
fi
level=$1
for file in "${@:2}"; do
    if [ ! -f "$file" ]; then
        echo "scan shift $level: FAIL no file $file"
        exit 1
    fi
done
level_input=$(realpath "$2")
level_chains=$(realpath "$3")
block_input=
block_chains=
if [ $# -eq 5 ]; then
    block_input=$(realpath "$4")
    block_chains=$(realpath "$5")
fi
if [ ! -f "$here/${level}_shift.v" ]; then
    echo "scan shift: FAIL no bench wrapper for $level"
    exit 1
fi

# The top's chain 8 holds the fab_clk flops, every other chain is on core_clk.
clock_options=()
if [ "$level" = malambo_top ]; then
    clock_options=(-clock 8=fab_clk)
fi

out=$root/build/scan_sim/$level
if [ -n "$case_file" ]; then
    out=$root/build/scan_sim/$level.$(basename "$case_file" .sed)
fi
rm -rf "$out"
mkdir -p "$out"
echo "scan shift $level, work in $out"

fail() {
    echo "scan shift $level: FAIL $*"
    exit 1
}

# netlists
netlist() {
    local input=$1 output=$2
    if [[ "$input" == *.odb ]]; then
        ODB=$input NETLIST=$output openroad -no_init -threads $threads -exit "$here/write_netlist.tcl" \
            > "$output.log" 2>&1 && [ -s "$output" ]
    else
        cp "$input" "$output"
    fi
}
start=$SECONDS
netlist "$level_input" "$out/level.v" || fail "no netlist from $level_input, see $out/level.v.log"
netlists=("$out/level.v")
if [ -n "$block_input" ]; then
    netlist "$block_input" "$out/block.v" || fail "no netlist from $block_input, see $out/block.v.log"
    netlists=("$out/block.v" "$out/level.v")
fi
if [ -n "$case_file" ]; then
    cp "$out/level.v" "$out/level.intact.v"
    sed -i -f "$case_file" "$out/level.v"
    cmp -s "$out/level.v" "$out/level.intact.v" && fail "the case $case_file changes nothing"
    diff "$out/level.intact.v" "$out/level.v" | sed 's/^/case: /'
fi
echo "netlists: $((SECONDS - start)) s"

# Cell models from the slow-corner Liberty views that the flow reads. Liberty leaves out the clock
# gate, which has its own model, and physical-only cells get empty modules.
start=$SECONDS
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
reads=
for vt in ${ASAP7_USE_VT:-LVT RVT SLVT}; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
        OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        reads="$reads read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$group;"
    done
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
    || fail "no cell models, see $out/cells.log"
for cell in $(grep -ohE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);' "${netlists[@]}" | awk '{print $1}' | sort -u); do
    grep -q "^module $cell(" "$out/cells.v" || printf 'module %s ();\nendmodule\n\n' "$cell"
done > "$out/physical_cells.v"
echo "cell models: $((SECONDS - start)) s"

# chains in the netlist against the flow's list
start=$SECONDS
trace_options=(-netlist "$out/level.v" -chains "$level_chains" -out "$out/chains.txt" "${clock_options[@]}")
if [ -n "$block_input" ]; then
    trace_options+=(-block "$out/block.v" -block_chains "$block_chains")
fi
tclsh "$here/trace_chains.tcl" "${trace_options[@]}" > "$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
[ -s "$out/chains.txt" ] || fail "the trace wrote no chain table"
echo "trace: $((SECONDS - start)) s"

# Liberty gives no model of the clock gate: every size and threshold of it in the netlists takes the
# project's model of ICGx1_ASAP7_75t_R under its own name (repair sizes the gates up: ICGx4 in run 016)
for gate in $(grep -ho 'ICGx[0-9p]*_ASAP7_75t_[A-Z]*' "${netlists[@]}" | sort -u); do
    sed "s/ICGx1_ASAP7_75t_R/$gate/" "$root/tb/cells/ICGx1_ASAP7_75t_R.v"
done > "$out/clock_gates.v"
[ -s "$out/clock_gates.v" ] || fail "no clock gate in the netlists"

# The bench runs a few thousand cycles, so its C++ is compiled without optimization, which took
# the tile's build from 340 s to under 130 s.
start=$SECONDS
verilator --binary --timing -j $threads -MAKEFLAGS OPT_FAST=-O0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_bench -Mdir "$out/obj" -o scan_shift \
    "$here/scan_shift_bench.sv" "$here/${level}_shift.v" "$out/cells.v" "$out/physical_cells.v" \
    "$out/clock_gates.v" "$root"/rtl/models/*.v "${netlists[@]}" \
    > "$out/build.log" 2>&1 || fail "Verilator build, see $out/build.log"
echo "simulation build: $((SECONDS - start)) s"
start=$SECONDS
"$out/obj/scan_shift" +chains="$out/chains.txt" > "$out/simulation.log" 2>&1
grep -E '^(chain|SCAN)' "$out/simulation.log"
echo "simulation run: $((SECONDS - start)) s"
simulation_status=1
if grep -q '^SCAN SHIFT PASS' "$out/simulation.log" && ! grep -q '^SCAN SHIFT FAIL' "$out/simulation.log"; then
    simulation_status=0
fi

# verdict
if [ -n "$case_file" ]; then
    if grep -q ' chain [0-9]*: .*FAIL' "$out/trace.log" && grep -q '^chain [0-9]*: .*FAIL' "$out/simulation.log"; then
        echo "scan shift $level with $(basename "$case_file"): PASS, trace and simulation fail as expected"
        exit 0
    fi
    echo "scan shift $level with $(basename "$case_file"): FAIL, the broken chain went unseen" \
        "(trace status $trace_status, simulation status $simulation_status)"
    exit 1
fi
if [ $trace_status -ne 0 ] || [ $simulation_status -ne 0 ]; then
    echo "scan shift $level: FAIL (trace status $trace_status, simulation status $simulation_status)"
    exit 1
fi
echo "scan shift $level: PASS"
