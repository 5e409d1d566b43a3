#!/usr/bin/env bash
# the project's own checks on a database of the flow, by default the final one
set -u -o pipefail
cd "$(dirname "$0")/.."

results="${NCS_RESULTS:-build/flow/results/asap7/ncs/base}"
stage="${1:-6_final}"
database="$results/$stage.odb"
netlist="$results/$stage.v"
passed=0
failed=0

check() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        echo "--- $name: FAIL"
        failed=$((failed + 1))
    fi
}

if [ ! -f "$netlist" ] && [ -f "$database" ]; then
    echo "read_db $database" > build/own_netlist.tcl
    echo "write_verilog $netlist" >> build/own_netlist.tcl
    openroad -no_init -no_splash -exit build/own_netlist.tcl > /dev/null
fi

check utilization env NCS_DB="$database" openroad -no_init -no_splash -exit scripts/utilization.tcl
check slvt_share env NCS_DB="$database" openroad -no_init -no_splash -exit scripts/slvt_share.tcl
check floorplan_rules env NCS_DB="$database" openroad -no_init -no_splash -exit scripts/floorplan_rules.tcl
check scan_chains scripts/scan_chains.sh "$netlist"
check x_after_reset scripts/x_after_reset.sh "$netlist"
spef=""
[ -f "$results/$stage.spef" ] && spef="$results/$stage.spef"
check idle_power scripts/idle_power.sh "$netlist" "$database" constraints/func.sdc $spef
check rebank_latency scripts/rebank_latency.sh

echo "own checks on $stage: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
