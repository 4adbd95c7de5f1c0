#!/usr/bin/env bash
# landing checks, in the order the README lists them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/check

step() {
    local name=$1
    shift
    local log=build/check/$name.log
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass: $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "fail: $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log"
    fi
}

signoff_verdict() {
    local out=$1
    shift
    signoff run signoff/csum.toml --out "$out" "$@"
}

step model-tests python3 model/test_model.py
step four-state make xcheck
step scheduler-model python3 model/scheduler.py
step partner-cases python3 model/scheduler.py --lanes 12 --cases
step csum16-partner-cases python3 model/scheduler.py --lanes 16 --cases
step lanes20 make lanes20
step eco-four-state make eco-xcheck
step metal-four-state make metal-xcheck
step function signoff_verdict build/signoff/ci-function --only lock,design,bench,coverage,mutants -j 8
step extra-runs make bench-extra
step csum16-extra-runs make bench16-extra
step eco-extra-runs make bench-eco-extra
step metal-extra-runs make bench-metal-extra
step csum16-eco-extra-runs make bench16-eco-extra
step arbiter-checks make bench-checks
step csum16-arbiter-checks make TOP=csum16 bench-checks
step eco-arbiter-checks make bench-eco-checks
step broken-rtl make broken-rtl
step bench16 signoff run signoff/csum16.toml --out build/signoff/ci-bench16 --only design,bench -j 8
step bench16-frame make bench16-sim
step synthesis make synth
step placement make flow
step floorplan-check make flow-check
step scan-shift make scan-check
step equivalence make equivalence EQ_NETLIST=build/flow/6_placed.v
step early-signoff signoff_verdict build/signoff/ci-early --early build/flow/6_placed.def
step csum16-four-state make TOP=csum16 xcheck
step csum16-placement make TOP=csum16 flow
step csum16-floorplan-check make TOP=csum16 flow-check
step csum16-equivalence make TOP=csum16 equivalence EQ_NETLIST=build/csum16/flow/6_placed.v
step csum16-early-signoff signoff run signoff/csum16.toml --out build/signoff/ci-early16 --early build/csum16/flow/6_placed.def

echo "check: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
