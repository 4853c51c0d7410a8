#!/bin/sh
# Four-state reset simulation of the top RTL in Icarus Verilog
# Usage: tests/run_four_state.sh [--bad-input [PATCH ...]]   (from the project's root; the bad
# inputs default to tests/cases/four_state_*.patch, each applied to a copy of the RTL)
set -u

build=build/four_state
mkdir -p "$build"

fail() {
    echo "FOUR-STATE FAIL: $*"
    exit 1
}

# RTL in $1, run name in $2; leaves the verdict in $build/$2.verdict
simulate() {
    rtl=$1
    name=$2
    for file in tb/four_state/four_state_tb.v tb/four_state/four_state_tile_probe.v tb/cells/ICGx1_ASAP7_75t_R.v \
                "$rtl/top/malambo_top.v" "$rtl/tile/malambo_tile.v"; do
        [ -f "$file" ] || fail "missing file $file"
    done
    rm -f "$build/$name.vvp" "$build/$name.verdict"

    iverilog -g2012 -s four_state_tb -o "$build/$name.vvp" \
        tb/four_state/four_state_tb.v tb/four_state/four_state_tile_probe.v \
        "$rtl"/common/*.v "$rtl"/models/*.v "$rtl"/tile/*.v "$rtl"/top/*.v tb/cells/ICGx1_ASAP7_75t_R.v \
        > "$build/$name.build.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$build/$name.vvp" ]; then
        tail -n 20 "$build/$name.build.log"
        fail "compile error, see $build/$name.build.log"
    fi

    timeout 300 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
    status=$?
    grep '^- ' "$build/$name.log"
    if [ $status -eq 124 ]; then
        fail "time-out of the simulation, see $build/$name.log"
    fi
    if grep -q '^FOUR-STATE FAIL' "$build/$name.log"; then
        grep -m 1 '^FOUR-STATE FAIL' "$build/$name.log" > "$build/$name.verdict"
    elif [ $status -eq 0 ] && grep -q '^FOUR-STATE PASS$' "$build/$name.log"; then
        echo "FOUR-STATE PASS" > "$build/$name.verdict"
    else
        tail -n 20 "$build/$name.log"
        fail "no verdict from the simulation (exit code $status), see $build/$name.log"
    fi
}

# The design as it stands must pass.
if [ $# -eq 0 ]; then
    simulate rtl rtl
    verdict=$(cat "$build/rtl.verdict")
    echo "$verdict"
    [ "$verdict" = "FOUR-STATE PASS" ]
    exit $?
fi

[ "$1" = "--bad-input" ] || { echo "usage: $0 [--bad-input [PATCH ...]]"; exit 2; }
shift
patches="$*"
if [ -z "$patches" ]; then
    patches=$(ls tests/cases/four_state_*.patch 2>/dev/null)
fi
[ -n "$patches" ] || fail "no bad-input patch in tests/cases"

# Each bad input must fail on a signal. A time-out or a missing verdict does not count.
for patch in $patches; do
    [ -f "$patch" ] || fail "missing file $patch"
    name=$(basename "$patch" .patch)
    copy=$build/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    patch -d "$copy" -p1 --batch --forward --no-backup-if-mismatch < "$patch" > "$build/$name.patch.log" 2>&1 \
        || { cat "$build/$name.patch.log"; fail "$patch does not apply"; }

    echo "bad input $patch"
    simulate "$copy/rtl" "$name"
    verdict=$(cat "$build/$name.verdict")
    case "$verdict" in
        "FOUR-STATE PASS")
            fail "$patch passed, but it must fail" ;;
        *time-out*|*watchdog*)
            fail "$patch ran out of time instead of failing on a signal" ;;
    esac
    echo "$name: $verdict, as expected"
done
exit 0
