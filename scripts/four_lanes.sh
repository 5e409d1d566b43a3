#!/usr/bin/env bash
# usage: scripts/four_lanes.sh [RTL_DIR]
set -u -o pipefail
cd "$(dirname "$0")/.."

rtl="${1:-rtl}"
work=build/own/four_lanes
rm -rf "$work"
mkdir -p "$work/rtl"

fail() {
    echo "FOUR LANES FAIL: $*"
    exit 1
}

# the sign-off bench cannot override LANES, so the build takes a copy of the
# RTL with the top's default changed
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json unreadable"
sources=""
for file in $files; do
    cp "$rtl/$(basename "$file")" "$work/rtl/" || fail "no $file under $rtl"
    sources="$sources $work/rtl/$(basename "$file")"
done
sed -i 's/^\(\s*parameter LANES = \)3\b/\14/' "$work/rtl/ncs.v"
grep -Eq '^\s*parameter LANES = 4\b' "$work/rtl/ncs.v" || fail "no LANES default to change in ncs.v"

# The bench's main process becomes one C++ function of several megabytes,
# which takes about ten minutes to optimize, so the model is built at -O0.
start=$(date +%s)
timeout 3600 verilator --cc --main --exe --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --Mdir "$work/obj" --prefix Vbench --top-module ncs_tb -o bench \
    tb/macros/*.v tb/cells/ICGx1_ASAP7_75t_R.v $sources tb/ncs_tb.sv > "$work/build.log" 2>&1 \
    || fail "verilator failed, see $work/build.log"
timeout 3600 make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= >> "$work/build.log" 2>&1 \
    || fail "compile failed, see $work/build.log"
built=$(date +%s)

# runs whose vectors hold at any lane count; the control resets are left out
# because the model's CONFIG reset depth is the three-lane one
runs=("+test=long_lengths" "+test=long_present" "+test=workload" "+test=idle" "+test=random +seed=1"
      "+test=random +seed=2" "+test=dense_nulls" "+test=core_reset" "+test=registers" "+test=malformed"
      "+test=rle" "+test=slow_output")
failed=0
for run in "${runs[@]}"; do
    name=$(echo "${run//+/}" | tr ' =' ',_')
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/bench" +verilator+seed+1 $run +lanes=4 +period_ns=1.0 > "$work/$name.log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/$name.log" | tail -1)
    last=$(grep -v '^- \|^$' "$work/$name.log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$work/$name.log"; then
        echo "pass  $run"
    else
        echo "FAIL  $run: ${verdict:-no verdict, see $work/$name.log}"
        failed=$((failed + 1))
    fi
done
finished=$(date +%s)

echo "four lanes: ${#runs[@]} runs, $failed failed (build $((built - start)) s, runs $((finished - built)) s)"
[ "$failed" -eq 0 ]
