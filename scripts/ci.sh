#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

# Run one named step and count it
step() {
    local name="$1"
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== ci step $name FAILED in $((SECONDS - start)) s"
    fi
}

# Start the function checks beside the flow
echo "=== ci: function checks of both levels start in the background"
make ci-function-top > build/ci/function_top.log 2>&1 &
function_top=$!
make ci-function-slice > build/ci/function_slice.log 2>&1 &
function_slice=$!

step units make units-all
step seed-cases make seed-cases
step place-slice make place-slice
step equiv-slice make equiv-slice
step equiv-slice-placed make equiv-slice-placed
step early-slice make ci-early-slice
step early-top make ci-early-top
step floorplan-check make check-floorplan-slice
step floorplan-check-cases make check-floorplan-cases

# Collect the function checks
for job in function_top function_slice; do
    pid=${!job}
    echo "=== ci step: $job (waiting)"
    if wait "$pid"; then
        passed=$((passed + 1))
        echo "=== ci step $job passed"
    else
        failed=$((failed + 1))
        failures="$failures $job"
        echo "=== ci step $job FAILED"
    fi
    tail -12 "build/ci/$job.log"
done

if [ -n "$failures" ]; then
    echo "failed steps:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
