#!/usr/bin/env bash
# usage: scripts/idle_power.sh NETLIST.v DATABASE.odb CONSTRAINTS.sdc [PARASITICS.spef]
set -u -o pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

netlist="${1:?usage: scripts/idle_power.sh NETLIST.v DATABASE.odb CONSTRAINTS.sdc [PARASITICS.spef]}"
database="${2:?}"
constraints="${3:?}"
parasitics="${4:-}"
name=$(basename "${netlist%.*}")
work="build/own/idle_power/$name"
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "FIGURE idle_power_pct none ($name): FAIL, $*"
    exit 1
}

for file in "$netlist" "$database" "$constraints" $parasitics; do
    [ -f "$file" ] || fail "no file $file"
done

verilate() {
    timeout 3600 verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN "$@"
}

# stimulus of the bench's runs, recorded on the RTL
rtl="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/cells/ICGx1_ASAP7_75t_R.v tb/macros/*.v"
start=$(date +%s)
verilate -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module ncs_power_record -Mdir "$work/record" tb/ncs_tb.sv tb/ncs_power_record.sv $rtl \
    > "$work/record_build.log" 2>&1 || fail "RTL build failed, see $work/record_build.log"
for run in idle workload; do
    timeout 1800 "$work/record/Vncs_power_record" "+test=$run" "+record=$work/$run.record" > "$work/${run}_rtl.log" 2>&1
    grep -q "^BENCH PASS" "$work/${run}_rtl.log" || fail "$run run fails on the RTL, see $work/${run}_rtl.log"
done
from=$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\).*/\1/p' "$work/idle_rtl.log")
to=$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\).*/\1/p' "$work/idle_rtl.log")
[ -n "$from" ] && [ -n "$to" ] || fail "no idle window in $work/idle_rtl.log"

# replay on the netlist, every output compared with the record
# The bench is replayed rather than run on the netlist, because Verilator
# stops with an internal error on its forked tasks when it traces them.
sources=$(scripts/gate_models.sh "$netlist" "$work") || fail "no cell models"
recorded=$(date +%s)
verilate -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --trace-vcd --top-module ncs_power_replay -Mdir "$work/replay" tb/ncs_power_replay.sv $sources \
    > "$work/replay_build.log" 2>&1 || fail "netlist build failed, see $work/replay_build.log"
built=$(date +%s)
timeout 1800 "$work/replay/Vncs_power_replay" "+record=$work/idle.record" "+vcd=$work/idle.vcd" \
    "+from_ns=$from" "+to_ns=$to" > "$work/idle_replay.log" 2>&1
timeout 3600 "$work/replay/Vncs_power_replay" "+record=$work/workload.record" "+vcd=$work/workload.vcd" \
    > "$work/workload_replay.log" 2>&1
for run in idle workload; do
    grep "^REPLAY" "$work/${run}_replay.log" | head -5
    grep -q "^REPLAY PASS" "$work/${run}_replay.log" || fail "$run replay differs from the RTL, see $work/${run}_replay.log"
done
simulated=$(date +%s)

NCS_DB="$database" NCS_SDC="$constraints" NCS_SPEF="$parasitics" NCS_SCOPE=ncs_power_replay/dut \
    NCS_IDLE_VCD="$work/idle.vcd" NCS_LOAD_VCD="$work/workload.vcd" \
    timeout 3600 openroad -no_init -no_splash -exit scripts/idle_power.tcl > "$work/power.log" 2>&1
analysed=$?
finished=$(date +%s)
figure=$(grep "^FIGURE idle_power_pct" "$work/power.log")
[ -n "$figure" ] || fail "power analysis did not finish, see $work/power.log"
echo "$figure (activity of $name replaying the bench's RTL stimulus with every output matched, idle $from to $to ns; RTL $((recorded - start)) s, netlist build $((built - recorded)) s, replay $((simulated - built)) s, power $((finished - simulated)) s)"
exit $analysed
