#!/bin/sh
# Tile unit benches, each with Icarus and with Verilator
set -u

cd "$(dirname "$0")/../.."

build=build/unit_tile
mkdir -p "$build"

rtl="rtl/tile/*.v rtl/common/*.v rtl/models/*.v tb/cells/*.v"
failed=0

# run BENCH [ROWS]
run() {
    bench=$1
    tag=$bench
    icarus_flags=""
    verilator_flags=""
    if [ $# -gt 1 ]; then
        tag=${bench}_rows_$2
        icarus_flags="-P$bench.ROWS=$2"
        verilator_flags="-GROWS=$2"
    fi
    log=$build/$tag

    if ! iverilog -g2012 -s "$bench" $icarus_flags -o "$log.vvp" tests/unit/"$bench".v $rtl > "$log.icarus.log" 2>&1; then
        echo "$tag icarus: build FAILED"
        failed=1
    elif vvp -n "$log.vvp" >> "$log.icarus.log" 2>&1 && grep -q '^PASS' "$log.icarus.log"; then
        echo "$tag icarus: PASS"
    else
        echo "$tag icarus: FAILED"
        failed=1
    fi

    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $verilator_flags \
        --top-module "$bench" -Mdir "$log.verilator" tests/unit/"$bench".v $rtl > "$log.verilator.log" 2>&1; then
        echo "$tag verilator: build FAILED"
        failed=1
    elif "$log.verilator/V$bench" >> "$log.verilator.log" 2>&1 && grep -q '^PASS' "$log.verilator.log"; then
        echo "$tag verilator: PASS"
    else
        echo "$tag verilator: FAILED"
        failed=1
    fi
}

run alu_operations_tb
run tile_sequencer_tb
run tile_result_tb
run tile_kernels_tb 3
run tile_kernels_tb 4
run tile_kernels_tb 5

exit $failed
