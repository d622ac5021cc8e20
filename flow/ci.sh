#!/usr/bin/env bash
# CI steps: flow checks, lint, unit tests, top testbench, synthesis and packing
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/top/ci
mkdir -p "$OUT"
passed=0
failed=0
declare -A result

# Run one step, keep its log and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: [$name] $*"
    if "$@" > "$OUT/$name.log" 2>&1; then
        result[$name]=pass
        passed=$((passed + 1))
        echo "ci: [$name] passed in $((SECONDS - start)) s"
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
step lint bash flow/lint.sh
for script in tests/unit/*/run.sh; do
    [ -e "$script" ] || continue
    unit=$(basename "$(dirname "$script")")
    step "unit-$unit" bash "$script"
done
step tb make -C tests/top tb
step synth bash flow/synth.sh
if [ "${result[synth]}" = pass ]; then
    cat build/synth/utilization.txt
    step pack bash flow/pack.sh
else
    blocked pack synth
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
