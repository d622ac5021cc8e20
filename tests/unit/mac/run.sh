#!/bin/sh
# MAC unit tests
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/mac
BUILD=$ROOT/build/mac/unit
mkdir -p "$BUILD"
passed=0
failed=0
TESTS="crc frames link clock_loss rx_reset core_reset fifo_distributed fifo_block fifo_swapped rgmii_tx port_counters"

library() {
    echo "$1/rtl/lib/sync_bit.v $1/rtl/lib/reset_sync.v $1/rtl/lib/toggle_sync.v $1/rtl/lib/async_fifo.v"
}

# Build and run one test from the sources under $2, in directory $3
run_test() {
    name=$1
    source=$2
    directory=$3
    log=$directory/$name.out
    case $name in
        crc)
            python3 "$HERE/crc_cases.py" write "$directory/crc.in" &&
            iverilog -g2005 -o "$directory/crc.vvp" -s crc_tb "$HERE/crc_tb.v" "$source/rtl/mac/crc32.v" &&
            vvp -n "$directory/crc.vvp" +input="$directory/crc.in" +output="$directory/crc.result" > "$log" &&
            grep -q finished "$log" &&
            python3 "$HERE/crc_cases.py" check "$directory/crc.result"
            ;;
        frames|link|clock_loss|rx_reset|core_reset)
            python3 "$HERE/mac_cases.py" write "$name" "$directory/$name.stimulus" &&
            iverilog -g2005 -o "$directory/mac_rx.vvp" -s mac_rx_tb "$HERE/mac_rx_tb.v" "$HERE/primitives.v" \
                "$source/rtl/mac/rgmii_rx.v" "$source/rtl/mac/mac_rx.v" "$source/rtl/mac/crc32.v" \
                $(library "$source") &&
            vvp -n "$directory/mac_rx.vvp" +stimulus="$directory/$name.stimulus" +log="$directory/$name.log" > "$log" &&
            grep -q finished "$log" &&
            python3 "$HERE/mac_cases.py" check "$name" "$directory/$name.log"
            ;;
        fifo_*)
            style=distributed
            write_half=4.0
            read_half=5.5
            [ "$name" = fifo_block ] && style=block
            [ "$name" = fifo_swapped ] && write_half=5.5 && read_half=4.0
            iverilog -g2005 -o "$directory/$name.vvp" -s fifo_tb -Pfifo_tb.RAM_STYLE="\"$style\"" \
                -Pfifo_tb.WRITE_HALF="$write_half" -Pfifo_tb.READ_HALF="$read_half" \
                "$HERE/fifo_tb.v" $(library "$source") &&
            vvp -n "$directory/$name.vvp" > "$log" &&
            grep "^  fifo" "$log" &&
            grep -q "^  fifo.* 0 errors" "$log"
            ;;
        rgmii_tx)
            iverilog -g2005 -o "$directory/rgmii_tx.vvp" -s rgmii_tx_tb "$HERE/rgmii_tx_tb.v" "$HERE/primitives.v" \
                "$source/rtl/mac/rgmii_tx.v" &&
            vvp -n "$directory/rgmii_tx.vvp" > "$log" &&
            grep "rgmii_tx:" "$log" &&
            grep -q "checks, 0 errors" "$log"
            ;;
        port_counters)
            iverilog -g2005 -o "$directory/port_counters.vvp" -s port_counters_tb "$HERE/port_counters_tb.v" \
                "$source/rtl/mac/port_counters.v" $(library "$source") &&
            vvp -n "$directory/port_counters.vvp" > "$log" &&
            grep "port_counters:" "$log" &&
            grep -q "checks, 0 errors" "$log"
            ;;
        *)
            echo "unknown test $name"
            return 2
            ;;
    esac
}

# Run every test on the design
for name in $TESTS; do
    echo "test $name"
    if run_test "$name" "$ROOT" "$BUILD"; then
        passed=$((passed + 1))
    else
        echo "  test $name FAILED"
        failed=$((failed + 1))
    fi
done

# Every bad variant must fail its test
for mutant in $(python3 "$HERE/mutants.py" list); do
    directory=$BUILD/mutant_$mutant
    rm -rf "$directory"
    mkdir -p "$directory/rtl/mac" "$directory/rtl/lib"
    cp "$ROOT"/rtl/mac/*.v "$directory/rtl/mac/"
    cp "$ROOT"/rtl/lib/*.v "$directory/rtl/lib/"
    name=$(python3 "$HERE/mutants.py" test "$mutant")
    echo "mutant $mutant against test $name"
    if ! python3 "$HERE/mutants.py" apply "$mutant" "$ROOT" "$directory"; then
        failed=$((failed + 1))
        continue
    fi
    if run_test "$name" "$directory" "$directory" > "$directory/check.log" 2>&1; then
        echo "  mutant $mutant NOT caught"
        failed=$((failed + 1))
    else
        echo "  caught: $(grep -v '^ *FAIL' "$directory/check.log" | tail -n 1)"
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
