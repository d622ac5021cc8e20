#!/bin/sh
# Playout unit tests
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/playout
BUILD=$ROOT/build/mac/playout
mkdir -p "$BUILD"
passed=0
failed=0

sources() {
    echo "$1/rtl/playout/playout.v $1/rtl/mac/crc32.v $1/rtl/lib/sync_bit.v" \
         "$1/rtl/lib/toggle_sync.v $1/rtl/lib/async_fifo.v"
}

# Run one case against a compiled testbench; returns the checker status
run_case() {
    image=$1
    name=$2
    directory=$3
    cycles=$(python3 "$HERE/cases.py" write "$name" "$directory/$name") || return 2
    vvp -n "$image" +core="$directory/$name.core" +sof="$directory/$name.sof" \
        +tx="$directory/$name.tx" +log="$directory/$name.log" +cycles="$cycles" \
        > "$directory/$name.out" 2>&1 || return 2
    grep -q "finish called" "$directory/$name.out" || return 2
    python3 "$HERE/cases.py" check "$name" "$directory/$name.log"
}

# Compile the design under test
echo "compiling playout testbench"
if ! iverilog -g2005 -Wall -o "$BUILD/tb.vvp" -s playout_tb "$HERE/playout_tb.v" $(sources "$ROOT") \
        > "$BUILD/compile.log" 2>&1; then
    cat "$BUILD/compile.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run every case
for name in $(python3 "$HERE/cases.py" list); do
    echo "case $name"
    if run_case "$BUILD/tb.vvp" "$name" "$BUILD"; then
        passed=$((passed + 1))
    else
        echo "  case $name FAILED"
        failed=$((failed + 1))
    fi
done

# Every bad variant must fail its case
for mutant in $(python3 "$HERE/mutants.py" list); do
    directory=$BUILD/mutant_$mutant
    rm -rf "$directory"
    mkdir -p "$directory/rtl/playout" "$directory/rtl/mac" "$directory/rtl/lib"
    for file in rtl/playout/playout.v rtl/mac/crc32.v rtl/lib/sync_bit.v rtl/lib/toggle_sync.v \
                rtl/lib/async_fifo.v; do
        cp "$ROOT/$file" "$directory/$file"
    done
    name=$(python3 "$HERE/mutants.py" case "$mutant")
    echo "mutant $mutant against case $name"
    if ! python3 "$HERE/mutants.py" apply "$mutant" "$ROOT" "$directory" ||
       ! iverilog -g2005 -o "$directory/tb.vvp" -s playout_tb "$HERE/playout_tb.v" \
            $(sources "$directory") > "$directory/compile.log" 2>&1; then
        echo "  mutant $mutant could not be built"
        failed=$((failed + 1))
        continue
    fi
    run_case "$directory/tb.vvp" "$name" "$directory" > "$directory/check.log"
    status=$?
    if [ "$status" -eq 1 ]; then
        echo "  caught: $(tail -n 1 "$directory/check.log")"
        passed=$((passed + 1))
    else
        echo "  mutant $mutant NOT caught"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
