#!/usr/bin/env bash
# usage: scripts/x_after_reset.sh NETLIST.v|rtl
set -u -o pipefail
cd "$(dirname "$0")/.."

design="${1:?usage: scripts/x_after_reset.sh NETLIST.v|rtl}"
name=$([ "$design" = rtl ] && echo rtl || basename "$design" .v)
work="build/own/x_after_reset/$name"
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "FIGURE x_after_reset_unknown none ($name): FAIL, $*"
    exit 1
}

if [ "$design" = rtl ]; then
    sources="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/cells/ICGx1_ASAP7_75t_R.v tb/macros/*.v" \
        || fail "design.json unreadable"
else
    sources=$(scripts/gate_models.sh "$design" "$work") || fail "no netlist or cell models"
fi

# compile
start=$(date +%s)
timeout 1800 iverilog -g2012 -o "$work/sim.vvp" -s ncs_x_reset_tb tb/ncs_x_reset_tb.v $sources > "$work/compile.log" 2>&1 \
    || fail "compile failed, see $work/compile.log"
compiled=$(date +%s)

# each reset alone and both, every run from unknown state
cases="core control both"
for reset_case in $cases; do
    timeout 1800 vvp -n "$work/sim.vvp" "+case=$reset_case" > "$work/$reset_case.log" 2>&1 &
done
wait
finished=$(date +%s)

failed=""
unknown=0
for reset_case in $cases; do
    grep "^X_RESET" "$work/$reset_case.log" | tail -6
    if ! grep -q "^X_RESET PASS" "$work/$reset_case.log"; then
        failed="$failed $reset_case"
        count=$(sed -n 's/^X_RESET FAIL: case [a-z]*, \([0-9]*\) unknown.*/\1/p' "$work/$reset_case.log")
        unknown=$((unknown + ${count:-1}))
    fi
done

timing="compile $((compiled - start)) s, run $((finished - compiled)) s"
if [ -n "$failed" ]; then
    echo "FIGURE x_after_reset_unknown $unknown ($name, $timing): FAIL after$failed"
    exit 1
fi
echo "FIGURE x_after_reset_unknown 0 ($name, resets $cases, $timing): pass"
