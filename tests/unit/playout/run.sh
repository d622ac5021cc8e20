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

# Build parameters of the order and return playouts
parameters() {
    case $1 in
        order) echo "-Pplayout_tb.REWRITE=1" ;;
        return) echo "-Pplayout_tb.REWRITE=0" ;;
        *) return 1 ;;
    esac
}

# Compile the design under test in both directions
for build in order return; do
    echo "compiling $build playout testbench"
    if ! iverilog -g2005 -Wall $(parameters $build) -o "$BUILD/tb_$build.vvp" -s playout_tb \
            "$HERE/playout_tb.v" $(sources "$ROOT") > "$BUILD/compile_$build.log" 2>&1; then
        cat "$BUILD/compile_$build.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Run every case
for name in $(python3 "$HERE/cases.py" list); do
    build=$(python3 "$HERE/cases.py" build "$name")
    echo "case $name ($build)"
    if [ ! -f "$BUILD/tb_$build.vvp" ]; then
        echo "  case $name has no $build testbench"
        failed=$((failed + 1))
    elif run_case "$BUILD/tb_$build.vvp" "$name" "$BUILD"; then
        passed=$((passed + 1))
    else
        echo "  case $name FAILED"
        failed=$((failed + 1))
    fi
done

# Every bad variant must fail its case
for list in mutants.py return_mutants.py; do
for mutant in $(python3 "$HERE/$list" list); do
    directory=$BUILD/mutant_$mutant
    rm -rf "$directory"
    mkdir -p "$directory/rtl/playout" "$directory/rtl/mac" "$directory/rtl/lib"
    for file in rtl/playout/playout.v rtl/mac/crc32.v rtl/lib/sync_bit.v rtl/lib/toggle_sync.v \
                rtl/lib/async_fifo.v; do
        cp "$ROOT/$file" "$directory/$file"
    done
    name=$(python3 "$HERE/$list" case "$mutant")
    build=$(python3 "$HERE/cases.py" build "$name")
    echo "mutant $mutant against case $name ($build)"
    if ! python3 "$HERE/$list" apply "$mutant" "$ROOT" "$directory" ||
       ! flags=$(parameters "$build") ||
       ! iverilog -g2005 $flags -o "$directory/tb.vvp" -s playout_tb "$HERE/playout_tb.v" \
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
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
