#!/bin/sh
# Bridge and register block unit tests
#
# Usage: tests/unit/bridge/run.sh
# Runs every case, then each case against a broken copy of the RTL that it
# must reject. Prints "N passed, N failed" and exits non-zero on failure.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/bridge/unit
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

for tool in iverilog vvp; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "missing tool: $tool"
        record fail "tool $tool"
    fi
done

library="$root/rtl/lib/async_fifo.v $root/rtl/lib/sync_bit.v $root/rtl/lib/reset_sync.v"

# Compile the testbench against a bridge and a register block
compile() {
    iverilog -g2005 -o "$1" "$here/bridge_tb.v" "$2" "$3" $library >"$1.log" 2>&1
}

# Run one case and print its result line; succeed only on an explicit PASS
run_case() {
    timeout 600 vvp -n "$1" +test="$2" >"$3" 2>&1
    grep -q "^PASS $2\$" "$3"
}

cases="stop_sweep packet_sweep response_flood"

echo "bridge: compiling the testbench"
if compile "$build/bridge.vvp" "$root/rtl/top/ft_bridge.v" "$root/rtl/top/register_block.v"; then
    for case_name in $cases; do
        echo "bridge: case $case_name"
        if run_case "$build/bridge.vvp" "$case_name" "$build/$case_name.log"; then
            record pass "$case_name"
        else
            record fail "$case_name (see $build/$case_name.log)"
        fi
    done
else
    record fail "compile (see $build/bridge.vvp.log)"
fi

# Broken copies: strobe registers reset only at a clock edge, and a command
# taken while the previous response is written
mkdir -p "$build/mutants"
sed 's/always @(posedge bridge_clk or posedge bridge_rst) begin/always @(posedge bridge_clk) begin/' \
    "$root/rtl/top/ft_bridge.v" > "$build/mutants/ft_bridge.v"
sed 's/ & ~response_full & ~response_valid;/ \& ~response_full;/' \
    "$root/rtl/top/register_block.v" > "$build/mutants/register_block.v"
for mutant in strobes_synchronous:stop_sweep strobes_synchronous:packet_sweep command_during_response:response_flood; do
    name=${mutant%%:*}
    case_name=${mutant#*:}
    case $name in
        strobes_synchronous)
            bridge=$build/mutants/ft_bridge.v
            registers=$root/rtl/top/register_block.v
            ;;
        *)
            bridge=$root/rtl/top/ft_bridge.v
            registers=$build/mutants/register_block.v
            ;;
    esac
    if cmp -s "$bridge" "$root/rtl/top/ft_bridge.v" && cmp -s "$registers" "$root/rtl/top/register_block.v"; then
        record fail "mutant $name: the edit did not apply"
        continue
    fi
    echo "bridge: mutant $name against $case_name"
    if ! compile "$build/mutants/$name.vvp" "$bridge" "$registers"; then
        record fail "mutant $name: compile (see $build/mutants/$name.vvp.log)"
    elif run_case "$build/mutants/$name.vvp" "$case_name" "$build/mutants/$name.$case_name.log" >/dev/null; then
        record fail "mutant $name passes $case_name"
    elif grep -q "^FAIL $case_name\$" "$build/mutants/$name.$case_name.log"; then
        record pass "mutant $name rejected by $case_name"
    else
        record fail "mutant $name: no result line (see $build/mutants/$name.$case_name.log)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
