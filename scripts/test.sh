#!/usr/bin/env bash
# the project's test command: model, bench, flow to global placement, early sign-off, floorplan rules
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
results=build/flow/results/asap7/ncs/base
passed=0
failed=0

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        echo "--- $name: pass"
        passed=$((passed + 1))
    else
        echo "--- $name: FAIL"
        failed=$((failed + 1))
    fi
}

# a signoff verdict other than PASS, OPEN or PARTIAL fails the step
signoff_step() {
    local log="$1"
    shift
    signoff run signoff/ncs.toml "$@" 2>&1 | tee "$log"
    grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

mkdir -p build
step "model and vectors" python3 -m pytest -q model
# The bench shares no files with the flow, so it runs beside the flow's
# first stages, and its log is shown once the flow is done.
signoff run signoff/ncs.toml --only lock,design,bench,goals,coverage,mutants --out build/signoff/test_bench \
    > build/test_bench.log 2>&1 &
bench=$!
step "flow to global placement" make place_gp
wait $bench
step "signoff lock, design, bench, goals, coverage, mutants" \
    bash -c 'cat build/test_bench.log; grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" build/test_bench.log'
step "bench at four lanes" scripts/four_lanes.sh
step "early sign-off on the placed database" signoff_step build/test_early.log --early $results/3_3_place_gp.odb --out build/signoff/test_early
step "floorplan and scan rules" make floorplan_rules

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
