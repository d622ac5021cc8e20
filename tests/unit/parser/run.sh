#!/bin/sh
# Order parser unit tests: each case is generated, simulated in Icarus and checked.
# With --mutant the cases run on a copy of the RTL with a planted bug, and must fail.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${PARSER_BUILD:-$root/build/parser/unit}
pace=${PARSER_PACE:-1}
delay=${PARSER_DELAY:-24}
rtl=$root/rtl/parser
mkdir -p "$build"

# plant a bug: quantity bytes are no longer tagged
if [ "${1:-}" = "--mutant" ]; then
    build=$build/mutant
    mkdir -p "$build/rtl"
    cp "$rtl"/*.v "$build/rtl/"
    sed -i "s/quantity_one ? 3'd1 : 3'd0;/quantity_one ? 3'd0 : 3'd0;/" "$build/rtl/message_framer.v"
    if cmp -s "$rtl/message_framer.v" "$build/rtl/message_framer.v"; then
        echo "mutant not planted"
        exit 1
    fi
    rtl=$build/rtl
    echo "running on a mutant: quantity bytes untagged"
fi

echo "compiling the bench"
if ! iverilog -g2005 -DPARSER_DELAY="$delay" -o "$build/bench" -s parser_bench "$here/parser_bench.v" "$rtl"/*.v; then
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
missed=0
misses=$here/known_misses.txt
for name in ${PARSER_CASES:-$(python3 "$here/parser_cases.py" list)}; do
    directory="$build/$name"
    mkdir -p "$directory"
    if python3 "$here/parser_cases.py" generate "$name" "$directory" "$pace" &&
        (cd "$directory" && timeout 600 vvp -n "$build/bench" > simulation.log 2>&1) &&
        python3 "$here/parser_cases.py" check "$directory"; then
        echo "PASS $name"
        passed=$((passed + 1))
        # a listed miss that passes must leave the list
        if [ "${1:-}" != "--mutant" ] && [ -n "$(bash "$root/flow/known_miss.sh" "$misses" "$name")" ]; then
            echo "FAIL $name is listed in known_misses.txt but passes"
            failed=$((failed + 1))
        fi
    else
        reason=$(bash "$root/flow/known_miss.sh" "$misses" "$name")
        if [ "${1:-}" != "--mutant" ] && [ -n "$reason" ]; then
            echo "MISS $name (listed: $reason)"
            missed=$((missed + 1))
        else
            echo "FAIL $name"
            failed=$((failed + 1))
        fi
    fi
done

echo "$passed passed, $failed failed, $missed known misses"
if [ "${1:-}" = "--mutant" ]; then
    if [ "$failed" -eq 0 ]; then
        echo "mutant not caught"
        exit 1
    fi
    echo "mutant caught"
    exit 0
fi
[ "$failed" -eq 0 ]
