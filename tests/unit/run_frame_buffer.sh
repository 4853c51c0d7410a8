#!/bin/sh
# Frame-buffer unit bench on Icarus and Verilator, then a Yosys read and generic synthesis of the unit
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_frame_buffer
mkdir -p "$out"

rtl="$root/rtl/tile/frame_buffer.v
     $root/rtl/tile/window_address.v
     $root/rtl/tile/frame_bank_group.v
     $root/rtl/tile/switch_layer.v
     $root/rtl/common/sram_frame_bank.v
     $root/rtl/common/clock_gate.v"
models="$root/rtl/models/fakeregfile_64x64.v $root/tb/cells/ICGx1_ASAP7_75t_R.v"
bench=$root/tests/unit/frame_buffer_tb.v
status=0

# Icarus
if iverilog -g2012 -o "$out/icarus.vvp" -s frame_buffer_tb $bench $rtl $models > "$out/icarus_build.log" 2>&1 \
    && vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1 \
    && grep -q '^PASS' "$out/icarus.log"; then
    echo "icarus: $(grep '^PASS' "$out/icarus.log")"
else
    echo "icarus: FAIL (see $out/icarus_build.log and $out/icarus.log)"
    status=1
fi

# Verilator
if verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-LATCH \
        --top-module frame_buffer_tb -Mdir "$out/verilator" $bench $rtl $models > "$out/verilator_build.log" 2>&1 \
    && "$out/verilator/Vframe_buffer_tb" > "$out/verilator.log" 2>&1 \
    && grep -q '^PASS' "$out/verilator.log"; then
    echo "verilator: $(grep '^PASS' "$out/verilator.log")"
else
    echo "verilator: FAIL (see $out/verilator_build.log and $out/verilator.log)"
    status=1
fi

# Yosys, with the macro and the clock-gate cell read as black boxes
if yosys -q -l "$out/yosys.log" -p "read_verilog -lib $models; read_slang $(echo $rtl); hierarchy -check -top frame_buffer; synth -top frame_buffer; tee -o $out/yosys_stat.txt stat" > /dev/null 2>&1; then
    echo "yosys: $(grep -m1 ' cells$' "$out/yosys_stat.txt" | tr -s ' ')"
else
    echo "yosys: FAIL (see $out/yosys.log)"
    status=1
fi

exit $status
