#!/bin/sh
# Journal unit tests
#
# Usage: tests/unit/journal/run.sh [--no-mutants | --full-ring]
# Runs lint, every testbench case, then each case against a broken copy of the
# RTL that it must reject. Prints "N passed, N failed" and exits non-zero on failure.
# --full-ring runs only the full_ring case at 2^22 records in Verilator, then on
# the ring_room_ignored mutant.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/journal/unit
rtl=$root/rtl/journal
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
        echo "missing tool: $tool"
        record fail "tool $tool"
    fi
done

library="$root/rtl/lib/async_fifo.v $root/rtl/lib/sync_bit.v"
models="$here/sdram_model.v $here/ODDRX1F.v"

# lint at the full ring and at the test ring
for ring in 22 8; do
    if verilator --lint-only -Wall --default-language 1364-2005 --top-module journal -GRING_RECORDS_LOG2=$ring \
            "$root/flow/lint.vlt" "$root/tests/sim/lint/ecp5_stubs.v" $library "$rtl"/*.v \
            >"$build/lint_$ring.log" 2>&1; then
        record pass "lint journal, ring 2^$ring"
    else
        record fail "lint journal, ring 2^$ring (see $build/lint_$ring.log)"
    fi
done

# compile the testbench against an RTL folder: compile FOLDER OUTPUT RING [EXTRA]
compile() {
    iverilog -g2005 -s journal_tb -P journal_tb.RING_RECORDS_LOG2=$3 ${4:-} -o "$2" \
        "$here/journal_tb.v" $models $library "$1"/*.v >"$2.log" 2>&1
}

# run one case, print its failures, return 0 only on an explicit PASS
run_case() {
    case $1 in
        *.vvp) timeout 1800 vvp -n "$1" +test="$2" >"$3" 2>&1 ;;
        *) timeout 2700 "$1" +test="$2" >"$3" 2>&1 ;;
    esac
    grep -E "^  FAIL|^tb: (SDRAM efficiency|sent|[0-9]+ refreshes|[0-9]+ records written|[0-9]+ order records)" "$3" | head -8
    grep -q "^RESULT $2 PASS" "$3"
}

ring_of() {
    case $1 in
        stall|full_ring) echo 8 ;;
        *) echo 12 ;;
    esac
}

# build the testbench in Verilator at the full ring: build_full FOLDER OUTPUT
build_full() {
    verilator --binary --timing -j 2 --default-language 1364-2005 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-TIMESCALEMOD -Wno-INITIALDLY --top-module journal_tb -GRING_RECORDS_LOG2=22 -GQUEUE=2097152 \
        -GTIME_LIMIT=1000000000 -Mdir "$2.obj" -o "$2" \
        "$here/journal_tb.v" $models $library "$1"/*.v >"$2.log" 2>&1
}

# The full ring takes 4,194,304 records, about 0.4 s of simulated time
if [ "${1:-}" = "--full-ring" ]; then
    full=$build/full_ring
    rm -rf "$full"
    mkdir -p "$full/mutant/rtl"
    echo "building the full ring testbench"
    if ! build_full "$rtl" "$full/journal_tb"; then
        record fail "full ring build (see $full/journal_tb.log)"
    else
        echo "running full_ring at 2^22 records"
        if run_case "$full/journal_tb" full_ring "$full/full_ring.log"; then
            record pass "full_ring, ring 2^22"
        else
            record fail "full_ring, ring 2^22 (see $full/full_ring.log)"
        fi
    fi
    cp "$rtl"/*.v "$full/mutant/rtl/"
    python3 - "$full/mutant/rtl/journal_intake.v" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
text = text.replace("room <= write_open && fifo_used <= FIFO_ROOM && ring_used <= RING_ROOM;",
                    "room <= write_open && fifo_used <= FIFO_ROOM;")
open(path, "w").write(text)
EOF
    if cmp -s "$rtl/journal_intake.v" "$full/mutant/rtl/journal_intake.v"; then
        record fail "mutant ring_room_ignored could not be planted"
    elif ! build_full "$full/mutant/rtl" "$full/mutant/journal_tb"; then
        record fail "mutant ring_room_ignored does not build (see $full/mutant/journal_tb.log)"
    else
        echo "running full_ring on mutant ring_room_ignored at 2^22 records"
        if run_case "$full/mutant/journal_tb" full_ring "$full/mutant/run.log" >/dev/null; then
            record fail "mutant ring_room_ignored not caught by full_ring at 2^22"
        elif grep -q "^RESULT" "$full/mutant/run.log"; then
            record pass "mutant ring_room_ignored caught by full_ring at 2^22"
        else
            record fail "mutant ring_room_ignored run at 2^22 ended without a result"
        fi
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

cases="flow stall refresh reset_core reset_sdram reset_bridge full_ring"

for ring in 12 8; do
    if ! compile "$rtl" "$build/journal_tb_$ring.vvp" $ring; then
        record fail "compile with ring 2^$ring (see $build/journal_tb_$ring.vvp.log)"
    fi
done

for case_name in $cases; do
    ring=$(ring_of "$case_name")
    echo "running $case_name"
    if [ ! -f "$build/journal_tb_$ring.vvp" ]; then
        record fail "$case_name (no image)"
    elif run_case "$build/journal_tb_$ring.vvp" "$case_name" "$build/$case_name.log"; then
        record pass "$case_name"
    else
        record fail "$case_name (see $build/$case_name.log)"
    fi
done

# bad variants: each case must fail on RTL that breaks the rule it covers
mutate() {
    name=$1
    file=$2
    case_name=$3
    old=$4
    new=$5
    extra=${6:-}
    folder=$build/mutant_$name
    rm -rf "$folder"
    mkdir -p "$folder"
    cp "$rtl"/*.v "$folder/"
    if [ -n "$file" ] && ! python3 - "$folder/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("pattern found %d times" % text.count(old))
open(path, "w").write(text.replace(old, new))
EOF
    then
        record fail "mutant $name could not be planted"
        return
    fi
    if ! compile "$folder" "$folder/journal_tb.vvp" "$(ring_of "$case_name")" "$extra"; then
        record fail "mutant $name does not compile"
        return
    fi
    echo "running $case_name on mutant $name"
    if run_case "$folder/journal_tb.vvp" "$case_name" "$folder/run.log" >/dev/null; then
        record fail "mutant $name not caught by $case_name"
    elif grep -q "^RESULT" "$folder/run.log"; then
        record pass "mutant $name caught by $case_name"
    else
        record fail "mutant $name run ended without a result"
    fi
}

if [ "${1:-}" != "--no-mutants" ]; then
    mutate ring_room_ignored journal_intake.v stall \
        "room <= write_open && fifo_used <= FIFO_ROOM && ring_used <= RING_ROOM;" \
        "room <= write_open && fifo_used <= FIFO_ROOM;"
    mutate ring_room_ignored_full journal_intake.v full_ring \
        "room <= write_open && fifo_used <= FIFO_ROOM && ring_used <= RING_ROOM;" \
        "room <= write_open && fifo_used <= FIFO_ROOM;"
    mutate stamp_at_write journal_intake.v flow \
        "(chosen_stamp == 32'd0) ? arrival_stamp : chosen_stamp" \
        "(chosen_stamp == 32'd0) ? time_stamp : chosen_stamp"
    mutate refresh_slow "" refresh "" "" "-P journal_tb.REFRESH_INTERVAL=1000"
    mutate clock_in_phase sdram_controller.v flow \
        ".D0(1'b0),
        .D1(1'b1)," \
        ".D0(1'b1),
        .D1(1'b0),"
    mutate capture_late "" flow "" "" "-P journal_tb.READ_CAPTURE=5"
    mutate no_rebase journal_intake.v reset_sdram \
        "if (rst || !fifo_write_active)
            pushed_count <= accepted_count;" \
        "if (rst)
            pushed_count <= accepted_count;"
    mutate no_fill journal_drain.v reset_sdram \
        "wire fill = in_packet && load && ready_words == 4'd0 && lost;" \
        "wire fill = 1'b0;"
    mutate keep_stray journal_drain.v reset_bridge \
        "wire stray = !in_packet && fifo_valid && !fifo_data[32];" \
        "wire stray = 1'b0;"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
