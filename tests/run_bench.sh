#!/bin/sh
# Builds the model check and the top-level bench with Verilator and runs every bench run.
# Usage: tests/run_bench.sh [run ...]   (from the project's root; default: all runs)
set -u

build=build/bench
jobs=4
runs="workload reset_core reset_fab reset_axil backpressure config pingpong kernels fab_stop alu loader"
if [ $# -gt 0 ]; then
    runs="$*"
fi
mkdir -p "$build"

# model against direct computations
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --top-module malambo_model_check -Mdir "$build/model_check" -o model_check \
    tb/malambo_model.sv tb/malambo_programs.sv tb/check/malambo_model_check.sv \
    > "$build/model_check.build.log" 2>&1 || { echo "model check: build failed, see $build/model_check.build.log"; exit 1; }
"$build/model_check/model_check" > "$build/model_check.log" 2>&1
if ! grep -q "^MODEL PASS" "$build/model_check.log"; then
    grep "MODEL FAIL" "$build/model_check.log" | head -20
    echo "model check: FAIL"
    exit 1
fi
echo "model check: PASS"

# bench on the RTL
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    --top-module malambo_tb -Mdir "$build/rtl" -o malambo_tb \
    tb/malambo_model.sv tb/malambo_programs.sv tb/malambo_tb.sv \
    rtl/common/*.v rtl/models/*.v rtl/tile/*.v rtl/top/*.v tb/cells/ICGx1_ASAP7_75t_R.v \
    > "$build/rtl.build.log" 2>&1 || { echo "bench: build failed, see $build/rtl.build.log"; exit 1; }

status=0
total=0
for run in $runs; do
    log="$build/$run.log"
    start=$(date +%s.%N)
    "$build/rtl/malambo_tb" "+test=$run" +period_ns=0.8417 > "$log" 2>&1
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        printf '%-14s PASS %6.2f s\n' "$run" "$seconds"
    else
        printf '%-14s FAIL %6.2f s  %s\n' "$run" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
        status=1
    fi
    grep '^FIGURE' "$log"
done
printf 'total %.2f s\n' "$total"
exit $status
