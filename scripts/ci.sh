#!/usr/bin/env bash
# Landing checks: function, flow through placement, early sign-off
set -uo pipefail
config=signoff/akita_cca.toml
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench}
mkdir -p build/ci
passed=0
failed=0

# Run the bench checks beside the flow, on their own cores
echo "ci: signoff --only $function_checks"
signoff run $config --only "$function_checks" -j 6 --out build/signoff/ci_function > build/ci/function.log 2>&1 &
function_job=$!

# Run the flow through placement and its floorplan checks
echo "ci: make ci-flow"
if make ci-flow > build/ci/flow.log 2>&1; then
    echo "ci: PASS flow through placement"
    passed=$((passed + 1))
else
    echo "ci: FAIL flow through placement"
    tail -40 build/ci/flow.log
    failed=$((failed + 1))
fi

# Judge the placed database's constraints
echo "ci: signoff --early"
if [ -f build/flow/4_place.odb ] && signoff run $config --early build/flow/4_place.odb --out build/signoff/ci_early > build/ci/early.log 2>&1; then
    echo "ci: PASS early sign-off"
    passed=$((passed + 1))
else
    echo "ci: FAIL early sign-off"
    failed=$((failed + 1))
fi
tail -25 build/ci/early.log 2>/dev/null

# Collect the bench checks
if wait $function_job; then
    echo "ci: PASS signoff $function_checks"
    passed=$((passed + 1))
else
    echo "ci: FAIL signoff $function_checks"
    failed=$((failed + 1))
fi
tail -25 build/ci/function.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
