#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_checks.sh
# Landing checks: bench, flow to the placed pins, early sign-off
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/davao_scu.toml
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=""

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "CI: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "CI: $name FAILED (exit $status)"
    fi
}

# Bench checks beside the flow
signoff run "$CONFIG" -j 6 --only "$(cat signoff/ci_checks.txt)" --out build/signoff/ci >"$LOGS/bench.log" 2>&1 &
bench_pid=$!

# Flow through synthesis, floorplan and pin placement
make pins >"$LOGS/flow.log" 2>&1
flow_status=$?
tail -n 20 "$LOGS/flow.log"
record flow "$flow_status"

placed=build/flow/pins.odb
if [ "$flow_status" -eq 0 ]; then
    # Early sign-off
    signoff run "$CONFIG" -j 8 --early "$placed" --out build/signoff/early >"$LOGS/early.log" 2>&1
    status=$?
    tail -n 30 "$LOGS/early.log"
    record early "$status"

    # Floorplan check
    "${PYTHON_EXE:-python3}" scripts/check_floorplan.py --rough "$placed" >"$LOGS/floorplan.log" 2>&1
    status=$?
    cat "$LOGS/floorplan.log"
    record floorplan "$status"

    # Floorplan check on a bad input
    make floorplan-cases FLOORPLAN_CASE_ODB="$placed" >"$LOGS/floorplan_cases.log" 2>&1
    status=$?
    tail -n 5 "$LOGS/floorplan_cases.log"
    record floorplan_bad_input "$status"
else
    record early 1
    record floorplan 1
    record floorplan_bad_input 1
fi

# Reference model self-test
python3 model/davao_scu_ref.py --self-test >"$LOGS/model_ref.log" 2>&1
status=$?
tail -n 3 "$LOGS/model_ref.log"
record model_ref "$status"

# Bench result
wait "$bench_pid"
status=$?
tail -n 60 "$LOGS/bench.log"
record signoff_bench "$status"

# Summary
echo "CI failures:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
