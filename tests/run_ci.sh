#!/bin/bash
# Continuous-integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, keep its log and count the outcome
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    mkdir -p build/ci
    echo "ci: $name: $*"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log"
    fi
}

# Check that a sign-off run ended in a verdict that lets work land
verdict() {
    local log=$1
    grep -E "^SIGNOFF (PARTIAL|OPEN|PASS)" "$log" > /dev/null
}

signoff_step() {
    local name=$1
    shift
    step "$name" bash -c "signoff run signoff/shimmy_csi.toml $* | tee build/ci/$name.signoff; grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' build/ci/$name.signoff"
}

step model python3 model/test_model.py
step unit_benches tb/run_unit.sh
step memories tb/unit/run_mem.sh
step fabric tb/unit/run_fabric.sh
step search_quantizer tb/unit/run_search_quant.sh
step combiner tb/unit/run_engine.sh
step lane tb/unit/run_lane.sh
signoff_step function --only lock,design,bench,mutants -j 8 --out build/signoff/ci-function
step flow make ci-flow
signoff_step early --early build/flow/ci/shimmy_csi.odb -j 8 --out build/signoff/ci-early
step faults make check-faults

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
