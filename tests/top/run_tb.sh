#!/bin/bash
# Top-level testbench runner
set -u
mode=${1:-short}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/tb
jobs=${TB_JOBS:-2}
mkdir -p "$build/logs"
passed=0
failed=0
missed=0
known_misses=$here/known_misses.txt

# Add up one "N passed, N failed" line, or count a failure when it is missing
tally() {
    local log=$1 name=$2
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "FAIL $name: no result line (crash or time-out), see $log"
        failed=$((failed + 1))
        return
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

echo "testbench: building the self-test"
if make -s -C "$here" selftest-build; then
    echo "testbench: pin-model self-test"
    "$build/selftest/selftest" --group short | tee "$build/logs/selftest.log"
    tally "$build/logs/selftest.log" selftest
else
    echo "FAIL selftest: build failed"
    failed=$((failed + 1))
fi

echo "testbench: planted faults in the loopback device"
make -s -C "$here" selftest-planted > "$build/logs/planted.log" 2>&1
cat "$build/logs/planted.log" | tail -3
tally "$build/logs/planted.log" selftest-planted

echo "testbench: block RAM and multiplier models against synthesis"
make -s -C "$here" netlist-models > "$build/logs/netlist_models.log" 2>&1
tail -2 "$build/logs/netlist_models.log" | head -1
tally "$build/logs/netlist_models.log" netlist-models

echo "testbench: four-state checker on the loopback device"
make -s -C "$here" reset-x-selftest > "$build/logs/reset_x_selftest.log" 2>&1
tally "$build/logs/reset_x_selftest.log" reset-x-selftest

echo "testbench: building the gateway"
if make -s -C "$here" "$build/gateway/gateway"; then
    if [ "$mode" = long ]; then
        export TB_LONG=1
        tests=$("$build/gateway/gateway" --group all --list | cut -d' ' -f2)
    else
        tests=$("$build/gateway/gateway" --group short --list | cut -d' ' -f2)
    fi
    echo "testbench: $(echo $tests | wc -w) gateway scenarios, $jobs at a time"
    export TB_CASES="$root/tests/cases"
    export TB_SPEC="$root/doc/specification.rst"
    printf '%s\n' $tests | xargs -P "$jobs" -I{} sh -c \
        "timeout ${TB_TIMEOUT:-3600} '$build/gateway/gateway' {} > '$build/logs/{}.log' 2>&1; tail -1 '$build/logs/{}.log' | sed 's/^/{}: /'; grep -E '^(PASS|FAIL) ' '$build/logs/{}.log'"
    # A listed known miss that fails is counted apart; one that passes must leave the list
    for test in $tests; do
        reason=$(bash "$root/flow/known_miss.sh" "$known_misses" "$test")
        if [ -z "$reason" ]; then
            tally "$build/logs/$test.log" "$test"
        elif grep -qE '^1 passed, 0 failed$' "$build/logs/$test.log"; then
            echo "FAIL $test: passes but is listed in $known_misses"
            failed=$((failed + 1))
        else
            echo "KNOWN MISS $test: $reason"
            missed=$((missed + 1))
        fi
    done
else
    echo "FAIL gateway: build failed (see above); no gateway scenario could run"
    failed=$((failed + 1))
fi

[ "$missed" -eq 0 ] || echo "testbench: $missed known misses, listed in $known_misses and in README.md"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
