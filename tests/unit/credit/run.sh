#!/bin/sh
# Credit engine unit tests
#
#   tests/unit/credit/run.sh [--no-variants]

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${CREDIT_UNIT_BUILD:-$root/build/credit/unit}
rtl=$root/rtl/risk/credit_engine.v
mkdir -p "$build"

passed=0
failed=0

record() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

for tool in iverilog vvp verilator python3; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        record fail "tool $tool not found"
    fi
done

# Lint
if verilator --lint-only -Wall "$rtl" > "$build/lint.log" 2>&1; then
    record pass "lint credit_engine"
else
    record fail "lint credit_engine (see $build/lint.log)"
fi

# Turn the model counterexamples into stimulus
scenarios=""
for case_file in "$root"/tests/cases/model_forward_*.txt "$root"/tests/cases/model_undo_starved.txt; do
    name=$(basename "$case_file" .txt)
    if [ ! -f "$case_file" ]; then
        record fail "scenario $name missing"
    elif python3 "$here/scenario.py" "$case_file" "$build/$name.stim"; then
        scenarios="$scenarios $name"
    else
        record fail "scenario $name unreadable"
    fi
done

# compile the testbench against one engine, with extra iverilog options
compile() {
    local image=$1
    shift
    iverilog -g2005 -o "$image" "$@" "$here/credit_engine_tb.v" "$rtl" > "$image.log" 2>&1
}

# run one test, return 0 only on an explicit PASS
run_test() {
    local image=$1 test=$2 log=$3
    shift 3
    timeout 900 vvp -n "$image" +test="$test" "$@" > "$log" 2>&1
    grep "^  FAIL" "$log" | head -3
    grep -q "^RESULT $test PASS" "$log"
}

# Run every test on the engine
if compile "$build/tb.vvp"; then
    for test in "random +seed=1 +cycles=30000" "random +seed=7 +cycles=30000" collide ecc refuse saturate reset; do
        set -- $test
        name=$1
        shift
        label="$name $*"
        echo "running $label"
        if run_test "$build/tb.vvp" "$name" "$build/$name$(echo "$*" | tr -dc '0-9').log" "$@"; then
            record pass "$label"
        else
            record fail "$label (see $build/$name*.log)"
        fi
    done
    for name in $scenarios; do
        echo "running scenario $name"
        if run_test "$build/tb.vvp" scenario "$build/$name.log" +scenario="$build/$name.stim"; then
            record pass "scenario $name"
        else
            record fail "scenario $name (see $build/$name.log)"
        fi
    done
else
    record fail "testbench does not compile (see $build/tb.vvp.log)"
fi

# Bad variants: each must be caught
variant() {
    local variant_name=$1 test=$2 image
    shift 2
    image=$build/variant_$variant_name.vvp
    if ! compile "$image" "$@"; then
        record fail "variant $variant_name does not compile"
        return
    fi
    echo "running $test on variant $variant_name"
    if run_test "$image" "$test" "$build/variant_$variant_name.log" +cycles=6000 \
            +scenario="$build/model_forward_3.stim" > /dev/null; then
        record fail "variant $variant_name not caught by $test"
    elif grep -q "^RESULT" "$build/variant_$variant_name.log"; then
        record pass "variant $variant_name caught by $test"
    else
        record fail "variant $variant_name run ended without a result"
    fi
}

if [ "${1:-}" != "--no-variants" ]; then
    variant drop_forward_scenario scenario -DCREDIT_ENGINE_DROP_FORWARD
    variant drop_forward_collide collide -DCREDIT_ENGINE_DROP_FORWARD
    variant drop_forward_random random -DCREDIT_ENGINE_DROP_FORWARD
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
