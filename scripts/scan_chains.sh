#!/usr/bin/env bash
# usage: scripts/scan_chains.sh NETLIST.v|DATABASE.odb
set -u -o pipefail
cd "$(dirname "$0")/.."

design="${1:?usage: scripts/scan_chains.sh NETLIST.v|DATABASE.odb}"
name=$(basename "${design%.*}")
work="build/own/scan_chains/$name"
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "FIGURE scan_chains_failing none ($name): FAIL, $*"
    exit 1
}

[ -f "$design" ] || fail "no file $design"
netlist="$design"
if [ "${design##*.}" = odb ]; then
    netlist="$work/$name.v"
    echo "read_db $design; write_verilog $netlist" > "$work/write_verilog.tcl"
    openroad -no_init -no_splash -exit "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1 \
        || fail "write_verilog failed, see $work/write_verilog.log"
fi

# chains from the netlist
python3 scripts/scan_trace.py "$netlist" "$work/chains.txt" > "$work/trace.log" 2>&1
traced=$?
grep -E "^(SCAN TRACE FAIL|scan_trace)" "$work/trace.log" | head -20
[ $traced -eq 0 ] || fail "chains broken in the netlist, see $work/trace.log"
flops=$(sed -n 's/^scan_trace: \([0-9]*\) of.*/\1/p' "$work/trace.log")

# shift simulation
sources=$(scripts/gate_models.sh "$netlist" "$work") || fail "no cell models"
start=$(date +%s)
timeout 3600 verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module ncs_scan_tb -Mdir "$work/obj" tb/ncs_scan_tb.sv $sources > "$work/build.log" 2>&1 \
    || fail "Verilator build failed, see $work/build.log"
built=$(date +%s)
timeout 1800 "$work/obj/Vncs_scan_tb" "+chains=$work/chains.txt" +seed=1 > "$work/shift.log" 2>&1
finished=$(date +%s)
grep "^SCAN" "$work/shift.log" | head -20

timing="build $((built - start)) s, shift $((finished - built)) s"
if ! grep -q "^SCAN PASS" "$work/shift.log" || grep -q "^SCAN FAIL" "$work/shift.log"; then
    failing=$(grep -c "^SCAN FAIL: chain" "$work/shift.log")
    echo "FIGURE scan_chains_failing $failing ($name, $flops flops, $timing): FAIL"
    exit 1
fi
lengths=$(awk '{ printf "%s%d", (NR > 1 ? " " : ""), $2 }' "$work/chains.txt")
echo "FIGURE scan_chains_failing 0 ($name, 16 chains of $lengths flops, $timing): pass"
