#!/usr/bin/env bash
# CI steps: flow checks, lint, unit tests, top testbench, synthesis and packing
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/top/ci
mkdir -p "$OUT"
passed=0
failed=0
declare -A result

missed=0
known_misses=flow/known_misses.txt

# Run one step, keep its log and count it; a step listed as a known miss is
# counted apart when it fails and must leave the list once it passes
step() {
    local name=$1
    shift
    local start=$SECONDS
    local reason
    reason=$(bash flow/known_miss.sh "$known_misses" "$name")
    echo "ci: [$name] $*"
    if "$@" > "$OUT/$name.log" 2>&1; then
        result[$name]=pass
        if [ -n "$reason" ]; then
            failed=$((failed + 1))
            echo "ci: [$name] FAILED: passes but is listed in $known_misses"
            return
        fi
        passed=$((passed + 1))
        echo "ci: [$name] passed in $((SECONDS - start)) s"
    elif [ -n "$reason" ]; then
        result[$name]=miss
        missed=$((missed + 1))
        echo "ci: [$name] KNOWN MISS in $((SECONDS - start)) s: $reason"
        tail -5 "$OUT/$name.log" | sed 's/^/    /'
    else
        result[$name]=fail
        failed=$((failed + 1))
        echo "ci: [$name] FAILED in $((SECONDS - start)) s, last lines of $OUT/$name.log:"
        tail -25 "$OUT/$name.log" | sed 's/^/    /'
    fi
}

# Count a step that cannot run as failed
blocked() {
    echo "ci: [$1] FAILED, not run because $2 failed"
    failed=$((failed + 1))
}

step flow-selftest bash flow/selftest.sh
step pinplan-check bash flow/pinplan_check.sh
step clock-constraints python3 flow/check_clocks.py
step documents bash flow/check_docs.sh
step lint bash flow/lint.sh
step refmodel bash tests/refmodel/run.sh
for script in tests/unit/*/run.sh; do
    [ -e "$script" ] || continue
    unit=$(basename "$(dirname "$script")")
    step "unit-$unit" bash "$script"
done
step tb make -C tests/top tb
step planted-faults python3 tests/mutation/run.py
step synth bash flow/synth.sh
if [ "${result[synth]}" = pass ]; then
    cat build/synth/utilization.txt
    step pack bash flow/pack.sh
else
    blocked pack synth
fi

[ "$missed" -eq 0 ] || echo "ci: $missed known misses, listed in $known_misses and in README.md"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
