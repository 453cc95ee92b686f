#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  --  steps of the integration run, with a closing count
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Reference model and generated cases
step model python3 model/pcp_model.py --self-test
step cases make -s check-cases

# Specification's function checks
step signoff_function signoff run signoff/pcp.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# Flow through global placement, its own checks, equivalence
step place make -s place
step place_checks make -s check-place
step floorplan python3 scripts/check_floorplan.py build/pcp
step equivalence make -s equivalence
step scan_shift make -s scan-shift
step xcheck make -s xcheck
step signoff_early make -s early

# The compact derivative through global placement, with the same checks
step place_compact make -s LAYOUT=compact place
step place_checks_compact make -s LAYOUT=compact check-place
step floorplan_compact make -s LAYOUT=compact check-floorplan
step equivalence_compact make -s LAYOUT=compact equivalence
step signoff_early_compact make -s LAYOUT=compact early

# The cal1k derivative: its function checks on its own RTL, its store's
# unit testbench, its synthesis, and its flow through global placement with
# the same checks
step signoff_function_cal1k signoff run signoff/pcp_cal1k.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-function-cal1k
step store_test_cal1k make -s store-test
step host_rule_cal1k make -s host-rule-test
step synth_cal1k make -s LAYOUT=cal1k synth
step place_cal1k make -s LAYOUT=cal1k place
step place_checks_cal1k make -s LAYOUT=cal1k check-place
step floorplan_cal1k make -s LAYOUT=cal1k check-floorplan
step equivalence_cal1k make -s LAYOUT=cal1k equivalence
step signoff_early_cal1k make -s LAYOUT=cal1k early

# The bad-pixel revision: its function checks with its own case sets, the
# directed test of the flag and its synthesis. Its layout is an ECO on the
# 120 MHz revision's routed database, which only a release run builds.
step signoff_function_eco120b signoff run signoff/pcp_eco120b.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-function-eco120b
step bad_flag_test make -s bad-flag-test
step synth_eco120b make -s eco-synth ECO_REVISION=eco120b

# The STATUS.BAD revision: its function checks on its own RTL with eco120b's
# case sets, the directed test of STATUS.BAD and its failing run on eco120b's
# RTL, and its synthesis. Its layout is a metal-only change on the spare-cell
# revision, which only a release run builds.
step signoff_function_eco120m signoff run signoff/pcp_eco120m.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci-function-eco120m
step bad_status_test make -s bad-status-test
step bad_status_test_fault make -s bad-status-test-fault
step synth_eco120m make -s eco-synth ECO_REVISION=eco120m

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed:$failures"
    exit 1
fi
