#!/usr/bin/env bash
# every revision to GDS, sign-off with the figures recorded, then the project's own checks
set -u
cd "$(dirname "$0")/.."

revisions=${SIGNOFF_REVISIONS:-csum csum_eco csum_metal csum16 csum16_eco}
# At most three sign-offs run side by side, each on three workers. Five at once ran the machine
# out of memory in their DRC steps, and the kernel stopped two of them.
parallel=${SIGNOFF_PARALLEL:-3}
jobs=${SIGNOFF_JOBS:-3}
logs=build/signoff-checks
rm -rf "$logs"
mkdir -p "$logs/status"

# A failed step whose key has a row of its own in signoff/pending is open, not failed,
# as sign-off itself treats a listed miss.
listed() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

run_step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$logs/status/$name"
    else
        echo "fail $((SECONDS - start))" > "$logs/status/$name"
    fi
}

report() {
    local name=$1
    local verdict seconds
    read -r verdict seconds < "$logs/status/$name"
    if [ "$verdict" = pass ]; then
        echo "pass: $name ($seconds s)"
    elif listed "$name"; then
        echo "open: $name ($seconds s), listed in signoff/pending"
        tail -5 "$logs/$name.log"
    else
        echo "fail: $name ($seconds s), last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log"
    fi
}

step() {
    echo "== $1"
    run_step "$@"
    report "$1"
}

# in the background, reported by finish, once fewer than $parallel run
background() {
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    echo "== $1 (background)"
    run_step "$@" &
}

finish() {
    wait
    for name in "$@"; do
        report "$name"
    done
}

verdict() {
    grep -E '^SIGNOFF ' "$logs/$1.log" 2>/dev/null | tail -1 | cut -d' ' -f1-2
}

built() {
    grep -q '^pass' "$logs/status/$1" 2>/dev/null
}

eco=0
case " $revisions " in *" csum_eco "*) eco=1 ;; esac
metal=0
case " $revisions " in *" csum_metal "*) metal=1 ;; esac
derivative=0
case " $revisions " in *" csum16 "*) derivative=1 ;; esac
derivative_eco=0
case " $revisions " in *" csum16_eco "*) derivative_eco=1 ;; esac

echo "signoff: commit $(git rev-parse --short HEAD), revisions $revisions"

# the partner loads at full port rate at the other accepted lane counts
lanes_partners() {
    local status=0 lanes name
    for lanes in 14 18 20; do
        for name in sf4_partners_full sf8_partners_full sf16_partners_full sf4_partners_spread_full \
                sf8_partners_spread_full sf16_partners_spread_full; do
            make lanes-sim LANES_RUN="$lanes" LANES_CASE="$name" || status=1
        done
    done
    return $status
}

# base build
step build make synth flow gds final-image
if grep -q '^fail' "$logs/status/build"; then
    echo "signoff: the build failed, nothing was signed off"
    exit 1
fi

# base sign-off beside the builds and sign-offs of the revisions
background signoff-csum signoff run signoff/csum.toml --record --out build/signoff/csum -j "$jobs"
waited=(signoff-csum)
if [ "$eco" -eq 1 ]; then
    # the base's sign-off parasitics are being written meanwhile, so the ECO stage reports its slack without them
    step eco-build make eco ECO_BASE_SPEF=
    if grep -q '^pass' "$logs/status/eco-build"; then
        background signoff-csum_eco signoff run signoff/csum_eco.toml --record --out build/signoff/csum_eco -j "$jobs"
        waited+=(signoff-csum_eco)
    fi
fi
# the metal revision starts from the ECO revision's layout
if [ "$metal" -eq 1 ] && built eco-build; then
    step metal-build make metal
    if built metal-build; then
        background signoff-csum_metal signoff run signoff/csum_metal.toml --record --out build/signoff/csum_metal -j "$jobs"
        waited+=(signoff-csum_metal)
    fi
fi

# the 16-lane derivative and its ECO revision
if [ "$derivative" -eq 1 ]; then
    step csum16-build make TOP=csum16 synth flow gds final-image
    if built csum16-build; then
        background signoff-csum16 signoff run signoff/csum16.toml --record --out build/signoff/csum16 -j "$jobs"
        waited+=(signoff-csum16)
        if [ "$derivative_eco" -eq 1 ]; then
            step csum16-eco-build make TOP=csum16 eco ECO_BASE_SPEF=
            if built csum16-eco-build; then
                background signoff-csum16_eco signoff run signoff/csum16_eco.toml --record --out build/signoff/csum16_eco -j "$jobs"
                waited+=(signoff-csum16_eco)
            fi
        fi
    fi
fi

# checks that need no parasitics
step four-state make xcheck
step scheduler_all_sizes python3 model/scheduler.py --all-sizes
step scheduler_worst_cases python3 model/scheduler.py --lanes 12
step scheduler_worst_cases16 python3 model/scheduler.py --lanes 16
step lanes20 make lanes20
step lanes-partners lanes_partners
step extra-runs make bench-extra
step arbiter-checks make bench-checks
step broken-rtl make broken-rtl
step floorplan make flow-check
step scan-shift make scan-check SCAN_NETLIST=build/flow/final/csum.v
if [ "$eco" -eq 1 ]; then
    step eco-extra-runs make bench-eco-extra
    step eco-arbiter-checks make bench-eco-checks
fi
if [ "$metal" -eq 1 ]; then
    step metal-extra-runs make bench-metal-extra
fi
if [ "$derivative" -eq 1 ]; then
    step csum16-extra-runs make bench16-extra
    step csum16-arbiter-checks make TOP=csum16 bench-checks
fi
if [ "$derivative_eco" -eq 1 ]; then
    step csum16-eco-extra-runs make bench16-eco-extra
fi
if [ "$eco" -eq 1 ] && grep -q '^pass' "$logs/status/eco-build"; then
    step eco-four-state make eco-xcheck
    step eco-floorplan make eco-flow-check
    step eco-scan-shift make eco-scan-check
fi
if [ "$metal" -eq 1 ] && built metal-build; then
    step metal-four-state make metal-xcheck
    step metal-floorplan make metal-flow-check
    step metal-scan-shift make metal-scan-check
fi
if [ "$derivative" -eq 1 ] && built csum16-build; then
    step csum16-four-state make TOP=csum16 xcheck
    step csum16-floorplan make TOP=csum16 flow-check
    step csum16-scan-shift make TOP=csum16 scan-check SCAN_NETLIST=build/csum16/flow/final/csum16.v
fi
if [ "$derivative_eco" -eq 1 ] && built csum16-eco-build; then
    step csum16-eco-four-state make TOP=csum16 eco-xcheck
    step csum16-eco-floorplan make TOP=csum16 eco-flow-check
    step csum16-eco-scan-shift make TOP=csum16 eco-scan-check
fi

# views for chip integration
if [ "$eco" -eq 1 ]; then
    step handoff make handoff
else
    step handoff make handoff-base
fi
if [ "$metal" -eq 1 ] && built metal-build; then
    step handoff-metal make handoff-metal
fi
if [ "$derivative_eco" -eq 1 ] && built csum16-eco-build; then
    step csum16-handoff make TOP=csum16 handoff
elif [ "$derivative" -eq 1 ] && built csum16-build; then
    step csum16-handoff make TOP=csum16 handoff-base
fi

finish "${waited[@]}"
for name in "${waited[@]}"; do
    echo "$name: $(verdict "$name")"
done

# the views' port slacks against sign-off's reports, once these exist
step handoff-compare make handoff-compare
if [ "$eco" -eq 1 ] && built eco-build; then
    step handoff-eco-compare make handoff-eco-compare
fi
if [ "$metal" -eq 1 ] && built metal-build; then
    step handoff-metal-compare make handoff-metal-compare
fi
if [ "$derivative" -eq 1 ] && built csum16-build; then
    step csum16-handoff-compare make TOP=csum16 handoff-compare
fi
if [ "$derivative_eco" -eq 1 ] && built csum16-eco-build; then
    step csum16-handoff-eco-compare make TOP=csum16 handoff-eco-compare
fi

# checks on sign-off's parasitics
step clock make clock-check SIGNOFF_OUT=build/signoff/csum
step power make power-check SIGNOFF_OUT=build/signoff/csum
if [ "$eco" -eq 1 ] && grep -q '^pass' "$logs/status/eco-build"; then
    step eco-clock make eco-clock-check
    step eco-power make eco-power-check
fi
if [ "$metal" -eq 1 ] && built metal-build; then
    step metal-clock make metal-clock-check
    step metal-power make metal-power-check
fi
if [ "$derivative" -eq 1 ] && built csum16-build; then
    step csum16-clock make TOP=csum16 clock-check SIGNOFF_OUT=build/signoff/csum16
    step csum16-power make TOP=csum16 power-check SIGNOFF_OUT=build/signoff/csum16
fi
if [ "$derivative_eco" -eq 1 ] && built csum16-eco-build; then
    step csum16-eco-clock make TOP=csum16 eco-clock-check
    step csum16-eco-power make TOP=csum16 eco-power-check
fi

passed=$(grep -l '^pass' "$logs"/status/* | wc -l)
failed=0
open=0
for file in "$logs"/status/*; do
    name=$(basename "$file")
    grep -q '^pass' "$file" && continue
    if listed "$name"; then
        open=$((open + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "signoff: $passed passed, $open open, $failed failed"

status=0
for revision in $revisions; do
    result=$(verdict "signoff-$revision")
    echo "$revision: ${result:-no verdict}"
    [ "$result" = "SIGNOFF PASS" ] || status=1
done
[ "$failed" -eq 0 ] || status=1
exit $status
