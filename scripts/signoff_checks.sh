#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff_checks.sh
# Full sign-off run and the project's own checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

CONFIG=signoff/davao_scu.toml
LOGS=build/signoff_checks
mkdir -p "$LOGS"
passed=0
failed=0
failures=""

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "SIGNOFF CHECKS: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "SIGNOFF CHECKS: $name FAILED (exit $status)"
    fi
}

run_check() {
    local name=$1
    shift
    "$@" >"$LOGS/$name.log" 2>&1
    local status=$?
    tail -n 25 "$LOGS/$name.log"
    record "$name" "$status"
}

# ============================================================================
# Layout
# ============================================================================

# Flow from synthesis to GDS
make finish >"$LOGS/flow.log" 2>&1
flow_status=$?
tail -n 20 "$LOGS/flow.log"
record flow "$flow_status"
if [ "$flow_status" -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

# ============================================================================
# Sign-off command
# ============================================================================

# SIGNOFF OPEN (every failure listed in signoff/pending) exits 0 as well,
# so the verdict line is printed for the record.
run_check signoff signoff run "$CONFIG" -j "$(make -s print-threads)" --out build/signoff/full
grep -h "^SIGNOFF" "$LOGS/signoff.log"

# ============================================================================
# Own checks
# ============================================================================

final_odb=build/flow/results/asap7/davao_scu/base/6_final.odb
final_netlist=build/flow/results/asap7/davao_scu/base/6_final.v

run_check floorplan "${PYTHON_EXE:-python3}" scripts/check_floorplan.py build/flow/placed.odb
run_check layout make layout-check LAYOUT_ODB="$final_odb"
run_check clock_tree make clock-report-final CLOCK_REPORT_ODB="$final_odb"
run_check scan_shift make scan-sim SCAN_ODB="$final_odb"
run_check fourstate_rtl make fourstate-sim
run_check fourstate_netlist make fourstate-netlist FOURSTATE_NETLIST="$final_netlist"

# The rtl check of signoff pairs no partner to some registers of this RTL,
# so the synthesis netlist is also compared with the RTL by simulation.
run_check rtl_cosim make cosim

# Own checks on bad inputs
run_check floorplan_bad_input make floorplan-cases
run_check layout_bad_input make layout-cases
run_check close_bad_input make close-cases
run_check scan_bad_input make scan-cases
run_check fourstate_bad_input make fourstate-cases
run_check cosim_bad_input make cosim-case

# Summary
echo "Failures:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
