#!/usr/bin/env bash
# The project's own checks of both levels, for the targets that signoff does not measure, and flat timing.
# Usage: scripts/project_checks.sh, from the project's root, with any of these set to override the defaults:
#   TILE_ODB, TOP_ODB                 routed databases (build/malambo_tile/eco4/6_final.odb, build/malambo_top/eco/6_final.odb)
#   TILE_SIGNOFF, TOP_SIGNOFF         signoff run folders (build/signoff/LEVEL), for parasitics, netlists and IR
#   TILE_SPEF_slow, TOP_SPEF_fast...  SPEF per level and corner (SIGNOFF/parasitics/SS.spef and FF.spef,
#                                     else build/LEVEL/6_final.spef)
#   TILE_NETLIST, TOP_NETLIST         netlists (SIGNOFF/layout/final.v, else build/LEVEL/6_final.v, else
#                                     written here from the database)
#   TILE_VIEWS                        folder of the tile's LEF and Liberty for the top (build/malambo_tile)
#   SDC_DIR                           constraints of both levels by mode (constraints)
#   MODES, CORNERS, IDEAL_CLOCKS=1    flat timing modes and corners; ideal clocks for databases without a tree
set -u
cd "$(dirname "$0")/.."

out=build/reports
mkdir -p "$out"
threads=3

TILE_ODB=${TILE_ODB:-build/malambo_tile/eco4/6_final.odb}
TOP_ODB=${TOP_ODB:-build/malambo_top/eco/6_final.odb}
TILE_SIGNOFF=${TILE_SIGNOFF:-build/signoff/malambo_tile}
TOP_SIGNOFF=${TOP_SIGNOFF:-build/signoff/malambo_top}
TILE_VIEWS=${TILE_VIEWS:-build/malambo_tile}
SDC_DIR=${SDC_DIR:-constraints}
MODES=${MODES:-func shift}
CORNERS=${CORNERS:-slow fast}
IDEAL_CLOCKS=${IDEAL_CLOCKS:-0}

# cell settings of the flow, from the Makefile
setting() {
    sed -n "s/^$1 := //p" Makefile
}
export ASAP7_USE_VT="$(setting VT_LIST)"
export DONT_USE_CELLS="$(setting PLACE_DONT_USE)"

# level settings as the flow's stages get them
with_level() {
    local level=$1
    shift
    if [ "$level" = malambo_tile ]; then
        DESIGN_NAME=malambo_tile SRAM_MACROS="$(setting TILE_SRAMS)" SDC_FILE=$SDC_DIR/malambo_tile.func.sdc "$@"
    else
        DESIGN_NAME=malambo_top SRAM_MACROS="$(setting TOP_SRAMS)" SDC_FILE=$SDC_DIR/malambo_top.func.sdc \
            BLOCKS=malambo_tile BLOCK_DIR="$TILE_VIEWS" "$@"
    fi
}

# One row for each key that a script prints, as "KEY: PASS|FAIL figure". A script that ends in an
# error or prints no key leaves a failed row of its own.
results=$out/results.txt
: > "$results"
run() {
    local row=$1 name=$2 log=$out/$2.log
    shift 2
    echo "=== $row: $*" >&2
    "$@" > "$log" 2>&1
    local code=$?
    local keys
    keys=$(grep -E '^[a-z_]+: (PASS|FAIL) ' "$log")
    if [ -z "$keys" ]; then
        echo "$name FAIL no result (exit $code), see $log" >> "$results"
        return
    fi
    # a script that fails without a failed key has ended in an error
    local broken=0
    if [ "$code" -ne 0 ] && ! grep -qE '^[a-z_]+: FAIL ' <<< "$keys"; then
        broken=1
    fi
    while IFS= read -r line; do
        local key=${line%%:*} rest=${line#*: }
        local status=${rest%% *} figure=${rest#* }
        if [ $broken -eq 1 ]; then
            status=FAIL
            figure="$figure; exit $code, see $log"
        fi
        echo "${key}${row} $status $figure" >> "$results"
    done <<< "$keys"
}

# vt_share.tcl reports in a form of its own
vt_share() {
    local line
    line=$(env ODB="$1" openroad -no_init -exit -threads $threads scripts/vt_share.tcl 2>&1 | tail -n 1)
    case "$line" in
        "PASS vt_share: "* | "FAIL vt_share: "*) echo "slvt_share: ${line%% *} ${line#*: }" ;;
        *) echo "slvt_share: FAIL no result ($line)" ;;
    esac
}

# Parasitics and netlists: those given, else the signoff run's, else the flow's final ones. signoff
# names its corners as the kit does and extracts each with its own RC.
first_readable() {
    local path
    for path in "$@"; do
        if [ -r "$path" ]; then
            echo "$path"
            return
        fi
    done
    echo "$1"
}
spef() {
    local name=${1}_SPEF_$2 folder=$3 level=$4
    local kit_corner
    kit_corner=$(case $2 in slow) echo SS ;; fast) echo FF ;; *) echo "$2" ;; esac)
    if [ -n "${!name:-}" ]; then
        echo "${!name}"
    else
        first_readable "$folder/parasitics/$kit_corner.spef" "build/$level/6_final.spef"
    fi
}
netlist() {
    local level=$1 odb=$2 given=$3 folder=$4
    if [ -n "$given" ]; then
        echo "$given"
    elif [ -r "$folder/layout/final.v" ] || [ -r "build/$level/6_final.v" ]; then
        first_readable "$folder/layout/final.v" "build/$level/6_final.v"
    else
        echo "read_db $odb" > "$out/$level.write_verilog.tcl"
        echo "write_verilog $out/$level.v" >> "$out/$level.write_verilog.tcl"
        openroad -no_init -exit -threads $threads "$out/$level.write_verilog.tcl" > "$out/$level.write_verilog.log" 2>&1
        echo "$out/$level.v"
    fi
}

# run-time SRAM views for flat timing, as CI makes them
views="$(setting TILE_SRAMS) $(setting TOP_SRAMS)"
for macro in $views; do
    [ -r build/views/$macro.lib ] || tclsh scripts/sram_views.tcl build/views $views > "$out/sram_views.log" 2>&1
done

# per level: utilization, hold buffers, SLVT share and the clock tree at each corner
for level in malambo_tile malambo_top; do
    if [ $level = malambo_tile ]; then odb=$TILE_ODB; prefix=TILE; folder=$TILE_SIGNOFF; else odb=$TOP_ODB; prefix=TOP; folder=$TOP_SIGNOFF; fi
    run /$level utilization_$level env LEVEL=$level ODB="$odb" openroad -no_init -exit -threads $threads scripts/utilization.tcl
    run /$level hold_buffers_$level env ODB="$odb" openroad -no_init -exit -threads $threads scripts/hold_buffers.tcl
    run /$level vt_share_$level vt_share "$odb"
    for corner in $CORNERS; do
        parasitics=$(spef $prefix $corner "$folder" $level)
        [ -r "$parasitics" ] || parasitics=""
        run /$level/$corner clock_report_${level}_$corner \
            with_level $level env LEVEL=$level ODB="$odb" CORNER=$corner SPEF="$parasitics" BUILD_DIR=$out \
            openroad -no_init -exit -threads $threads scripts/clock_report.tcl
    done
done

# flat timing, each mode and corner in a session of its own
tile_netlist=$(netlist malambo_tile "$TILE_ODB" "${TILE_NETLIST:-}" "$TILE_SIGNOFF")
top_netlist=$(netlist malambo_top "$TOP_ODB" "${TOP_NETLIST:-}" "$TOP_SIGNOFF")
for mode in $MODES; do
    for corner in $CORNERS; do
        run "" flat_timing_${mode}_$corner \
            env TOP_NETLIST="$top_netlist" TILE_NETLIST="$tile_netlist" \
            TOP_SPEF="$(spef TOP $corner "$TOP_SIGNOFF" malambo_top)" \
            TILE_SPEF="$(spef TILE $corner "$TILE_SIGNOFF" malambo_tile)" \
            SDC=$SDC_DIR/malambo_top.$mode.sdc MODE=$mode CORNER=$corner IDEAL_CLOCKS=$IDEAL_CLOCKS \
            sta -no_init -no_splash -exit -threads $threads scripts/flat_timing.tcl
    done
done

# IR drop of both levels together
run "" ir_sum tclsh scripts/ir_sum.tcl "$TILE_SIGNOFF" "$TOP_SIGNOFF"

# The top's drop at the tiles with each tile's power spread along its supply straps (sign-off takes it
# at the centre of each strap pin): the tile's power from its sign-off run, the SRAMs' from the top's
# limits file, the top's cells' from the top's sign-off run
tile_power_mw=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
    "$TILE_SIGNOFF/report.json" 2>/dev/null)
macro_mw=$(python3 -c "import tomllib,sys; print(' '.join(f'{k} {v}' for k, v in tomllib.load(open(sys.argv[1], 'rb'))['power']['macro_mw'].items()))" \
    signoff/malambo_top.limits.toml 2>/dev/null)
run "" ir_tile_load \
    with_level malambo_top env ODB="$TOP_ODB" TILE_POWER_MW="$tile_power_mw" MACRO_MW="$macro_mw" \
    POWER_TSV="$TOP_SIGNOFF/power/instances.tsv" CORNERS=typical BUILD_DIR=$out OUT=$out \
    openroad -no_init -exit -threads $threads scripts/ir_tile_load.tcl

# Table. A failure that signoff/pending lists is marked, and a row there whose key passes must go.
pending=$(grep -oE '^[a-z_]+(/[A-Za-z0-9_]+)*' signoff/pending 2>/dev/null | grep -v '^#')
failed=0
listed=0
printf '\n%-46s %-6s %s\n' key status figure
while read -r key status figure; do
    note=""
    if grep -qxF "$key" <<< "$pending"; then
        if [ "$status" = FAIL ]; then
            note=" [signoff/pending]"
            listed=$((listed + 1))
        else
            status=FAIL
            note=" [signoff/pending lists it, but it passes]"
        fi
    fi
    [ "$status" = FAIL ] && failed=$((failed + 1))
    printf '%-46s %-6s %s%s\n' "$key" "$status" "$figure" "$note"
done < "$results"
total=$(wc -l < "$results")
echo
echo "project checks: $((total - failed)) passed, $failed failed ($listed of them listed in signoff/pending); logs in $out"
[ "$failed" -eq 0 ] && [ "$total" -gt 0 ]
