#!/bin/sh
# Top-level unit bench on Icarus and Verilator against the behavioural tile, then Yosys reads of the top
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_top
mkdir -p "$out"

# The bench drives the behavioural tile through hierarchical names, so it runs only against that
# model. TILE_STUB can name another one.
stub=${TILE_STUB:-$root/tests/unit/malambo_tile_model.v}
status=0
if [ ! -f "$stub" ]; then
    echo "bench: FAIL (behavioural tile $stub not found)"
    status=1
fi

rtl="$root/rtl/top/*.v $root/rtl/common/*.v"
models="$root/rtl/models/*.v $root/tb/cells/ICGx1_ASAP7_75t_R.v"
bench=$root/tests/unit/top_tb.v

# Icarus
if [ $status -eq 0 ] && iverilog -g2012 -o "$out/icarus.vvp" -s top_tb $bench $rtl $models "$stub" > "$out/icarus_build.log" 2>&1; then
    for run in "" "+fab_late"; do
        vvp -n "$out/icarus.vvp" $run > "$out/icarus$run.log" 2>&1
        if grep -q '^PASS' "$out/icarus$run.log"; then
            echo "icarus ${run:-base}: $(grep '^PASS' "$out/icarus$run.log")"
        else
            echo "icarus ${run:-base}: FAIL (see $out/icarus$run.log)"
            status=1
        fi
    done
else
    echo "icarus: FAIL (see $out/icarus_build.log)"
    status=1
fi

# Verilator; cfuncs are not split because Verilator 5.046 drops fork state across the split
if [ -f "$stub" ] && verilator --binary --timing -j 4 --output-split-cfuncs 0 -Wno-fatal -Wno-LATCH -Wno-lint \
        --top-module top_tb -Mdir "$out/verilator" $bench $rtl $models "$stub" > "$out/verilator_build.log" 2>&1; then
    for run in "" "+fab_late"; do
        "$out/verilator/Vtop_tb" $run > "$out/verilator$run.log" 2>&1
        if grep -q '^PASS' "$out/verilator$run.log"; then
            echo "verilator ${run:-base}: $(grep '^PASS' "$out/verilator$run.log")"
        else
            echo "verilator ${run:-base}: FAIL (see $out/verilator$run.log)"
            status=1
        fi
    done
else
    echo "verilator: FAIL (see $out/verilator_build.log)"
    status=1
fi

# Yosys: the whole top with the tile, then generic cells of each top module with the tile as a black box
libs="$root/rtl/models/fakeram_256x64.v $root/rtl/models/fakeram7_128x64.v $root/rtl/models/fakeregfile_64x64.v $root/tb/cells/ICGx1_ASAP7_75t_R.v"
if yosys -q -l "$out/yosys_read.log" -p "read_verilog -lib $libs; read_slang $(echo $root/rtl/common/*.v $root/rtl/tile/*.v $root/rtl/top/*.v); hierarchy -check -top malambo_top" > /dev/null 2>&1; then
    echo "yosys read with the tile: OK"
else
    echo "yosys read with the tile: FAIL (see $out/yosys_read.log)"
    status=1
fi
if yosys -q -l "$out/yosys.log" -p "read_verilog -lib $libs; read_verilog -lib $root/rtl/tile/malambo_tile.v; read_slang --keep-hierarchy $(echo $root/rtl/common/*.v $root/rtl/top/*.v); hierarchy -check -top malambo_top; synth -top malambo_top; tee -o $out/yosys_stat.txt stat" > /dev/null 2>&1; then
    echo "yosys: $(grep ' cells$' "$out/yosys_stat.txt" | tail -n 1 | tr -s ' ')"
else
    echo "yosys: FAIL (see $out/yosys.log)"
    status=1
fi

exit $status
