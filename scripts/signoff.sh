#!/usr/bin/env bash
# build to GDS, sign-off, then the project's own checks
set -u
cd "$(dirname "$0")/.."

out=${SIGNOFF_OUT:-build/signoff/csum}
jobs=${SIGNOFF_JOBS:-8}
logs=build/signoff-checks
mkdir -p "$logs"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=$logs/$name.log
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

# build
step build make synth flow gds
if [ "$failed" -ne 0 ]; then
    echo "signoff: the build failed, nothing was signed off"
    exit 1
fi

# An open verdict exits 0 and leaves the target passing, because every miss that it lists
# stands in signoff/pending with its figure. It is still reported as not signed off.
step signoff signoff run signoff/csum.toml --out "$out" -j "$jobs"
verdict=$(grep -E '^SIGNOFF ' "$logs/signoff.log" | tail -1 | cut -d' ' -f1-2)
echo "${verdict:-no verdict in $logs/signoff.log}"

step four-state make xcheck
step scan-shift make scan-check SCAN_NETLIST=build/flow/final/csum.v
step clock make clock-check SIGNOFF_OUT="$out"
step power make power-check SIGNOFF_OUT="$out"
step floorplan make flow-check
step scheduler python3 model/scheduler.py --all-sizes

echo "signoff: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
if [ "$verdict" != "SIGNOFF PASS" ]; then
    echo "not signed off: ${verdict:-no verdict}"
fi
