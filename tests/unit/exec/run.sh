#!/bin/sh
# Execution part unit tests
#
#   tests/unit/exec/run.sh [--no-mutants]
#   EXEC_UNIT_BUILD=folder tests/unit/exec/run.sh    (outputs elsewhere than build/exec/unit)

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${EXEC_UNIT_BUILD:-$root/build/exec/unit}
rtl=$root/rtl/exec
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

# lint
for unit in open_order_table exec_parser; do
    if verilator --lint-only -Wall "$rtl/$unit.v" >"$build/lint_$unit.log" 2>&1; then
        record pass "lint $unit"
    else
        record fail "lint $unit (see $build/lint_$unit.log)"
    fi
done

# compile a testbench against an RTL folder
compile() {
    bench=$1
    source=$2
    output=$3
    case $bench in
        tb_open_order_table) files="$source/open_order_table.v" ;;
        *) files="$source/exec_parser.v $source/open_order_table.v" ;;
    esac
    iverilog -g2005 -o "$output" "$here/$bench.v" $files >"$output.log" 2>&1
}

# run one case, print its result line, return 0 only on an explicit PASS
run_case() {
    image=$1
    case_name=$2
    log=$3
    timeout 1800 vvp -n "$image" +test="$case_name" >"$log" 2>&1
    grep "^  FAIL" "$log" | head -3
    grep -q "^RESULT $case_name PASS" "$log"
}

table_cases="occupancy duplicate neutered_reuse fills cancel sticky kept collision reset"
parser_cases="basic straddle sequence unframed backpressure formats sessions release_pair record_hold"

for bench in tb_open_order_table tb_exec_parser; do
    if ! compile "$bench" "$rtl" "$build/$bench.vvp"; then
        record fail "compile $bench (see $build/$bench.vvp.log)"
        continue
    fi
    if [ "$bench" = tb_open_order_table ]; then cases=$table_cases; else cases=$parser_cases; fi
    for case_name in $cases; do
        echo "running $bench $case_name"
        if run_case "$build/$bench.vvp" "$case_name" "$build/${bench}_$case_name.log"; then
            record pass "$bench $case_name"
        else
            record fail "$bench $case_name (see $build/${bench}_$case_name.log)"
        fi
    done
done

# bad variants: each case must fail on RTL that breaks the rule it covers
mutate() {
    name=$1
    file=$2
    bench=$3
    case_name=$4
    old=$5
    new=$6
    folder=$build/mutant_$name
    rm -rf "$folder"
    mkdir -p "$folder"
    cp "$rtl/open_order_table.v" "$rtl/exec_parser.v" "$folder/"
    if ! python3 - "$folder/$file" "$old" "$new" <<'EOF'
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
    if ! compile "$bench" "$folder" "$folder/$bench.vvp"; then
        record fail "mutant $name does not compile"
        return
    fi
    echo "running $bench $case_name on mutant $name"
    if run_case "$folder/$bench.vvp" "$case_name" "$folder/run.log" >/dev/null; then
        record fail "mutant $name not caught by $case_name"
    elif grep -q "^RESULT" "$folder/run.log"; then
        record pass "mutant $name caught by $case_name"
    else
        record fail "mutant $name run ended without a result"
    fi
}

if [ "${1:-}" != "--no-mutants" ]; then
    mutate single_set open_order_table.v tb_open_order_table occupancy \
        "decide_full = (count_a == 3'd4) && (count_b == 3'd4);" \
        "decide_full = (count_a == 3'd4);"
    mutate lookup_early open_order_table.v tb_open_order_table fills \
        "oot_lookup_done <= !rst && stage4_valid && stage4_op == OP_LOOKUP;" \
        "oot_lookup_done <= !rst && stage3_valid && stage3_op == OP_LOOKUP;"
    mutate reject_ignores_duplicates open_order_table.v tb_open_order_table duplicate \
        "                        KIND_REJECTED: begin
                            if (duplicates_any) begin" \
        "                        KIND_REJECTED: begin
                            if (1'b0) begin"
    mutate neutered_not_entered open_order_table.v tb_open_order_table neutered_reuse \
        "modify_status = {STATE_LIVE, 3'b010, duplicates_now};" \
        "modify_status = {STATE_FREE, 7'd0};"
    mutate fill_keeps_open open_order_table.v tb_open_order_table fills \
        "stage7_payload <= {stage6_payload[98:48], fill_difference[31:0], stage6_payload[15:0]};" \
        "stage7_payload <= {stage6_payload[98:48], open_now, stage6_payload[15:0]};"
    mutate cancel_keeps_entry open_order_table.v tb_open_order_table cancel \
        "                            modify_status = status_closed;
                            modify_release = !neutered_only_now && open_now != 32'd0;" \
        "                            modify_status = status_now;
                            modify_release = !neutered_only_now && open_now != 32'd0;"
    mutate count_never_stops open_order_table.v tb_open_order_table sticky \
        "wire        duplicates_sticky = duplicates_now == 4'd15;" \
        "wire        duplicates_sticky = 1'b0;"
    mutate close_frees_entry open_order_table.v tb_open_order_table kept \
        "wire [8:0]  status_closed = (duplicates_any && !duplicates_sticky) ?" \
        "wire [8:0]  status_closed = 1'b0 ?"
    mutate sticky_kept open_order_table.v tb_open_order_table sticky \
        "wire [8:0]  status_closed = (duplicates_any && !duplicates_sticky) ?" \
        "wire [8:0]  status_closed = duplicates_any ?"
    mutate drain_counts open_order_table.v tb_open_order_table reset \
        "commit_arrived_kind       <= drain_commit ? 2'd0 : oot_commit_kind;" \
        "commit_arrived_kind       <= drain_commit ? 2'd3 : oot_commit_kind;"
    mutate reset_cuts_writes open_order_table.v tb_open_order_table reset \
        "tag_write_valid <= stage6_valid && modify_tag_write;" \
        "tag_write_valid <= !rst && stage6_valid && modify_tag_write;"
    mutate reset_cuts_commits open_order_table.v tb_open_order_table reset \
        "stage3_valid <= stage2_valid;" \
        "stage3_valid <= !rst && stage2_valid;"
    mutate close_keeps_acknowledged open_order_table.v tb_open_order_table kept \
        "{STATE_LIVE, 3'b010, duplicates_down}" \
        "{STATE_LIVE, 3'b110, duplicates_down}"
    mutate close_keeps_count open_order_table.v tb_open_order_table kept \
        "{STATE_LIVE, 3'b010, duplicates_down}" \
        "{STATE_LIVE, 3'b010, duplicates_now}"
    mutate no_status_history open_order_table.v tb_open_order_table collision \
        "snoop_status(snoop_status(stage5_status_now, stage5_handle, previous_write_valid," \
        "snoop_status(snoop_status(stage5_status, stage5_handle, previous_write_valid,"
    mutate no_write_snoop open_order_table.v tb_open_order_table collision \
        "if (write_valid && write_set == summary_set) begin" \
        "if (1'b0) begin"
    mutate straddle_lost exec_parser.v tb_exec_parser straddle \
        "if (straddle_valid[engine_session] && !engine_restart) begin" \
        "if (1'b0) begin"
    mutate never_stomp exec_parser.v tb_exec_parser sequence \
        "wire        class_stomp    = class_payload && class_behind[31];" \
        "wire        class_stomp    = 1'b0;"
    mutate unknown_type_ignored exec_parser.v tb_exec_parser unframed \
        "if (engine_unframe_commit)" \
        "if (1'b0)"
    mutate release_without_ready exec_parser.v tb_exec_parser backpressure \
        "wire        release_pop    = credit_release_valid && credit_release_ready;" \
        "wire        release_pop    = credit_release_valid;"
    mutate token_order_ignored exec_parser.v tb_exec_parser formats \
        "message_token_little <= read_token_format[4];" \
        "message_token_little <= 1'b0;"
    mutate row_clash_ignored exec_parser.v tb_exec_parser formats \
        "wire        second_clash      = first_field && second_field && second_row != first_row;" \
        "wire        second_clash      = 1'b0;"
    mutate odd_skip_lost exec_parser.v tb_exec_parser formats \
        "wire        low_skipped    = low_available && !(engine_skip_zero || (high_skipped && engine_skip_one));" \
        "wire        low_skipped    = low_available && !engine_skip_zero;"
    mutate fit_test_skipped exec_parser.v tb_exec_parser formats \
        "wire        fit_ok     = !read_execution ||" \
        "wire        fit_ok     = 1'b1 ||"
    mutate duplicate_types_allowed exec_parser.v tb_exec_parser formats \
        "wire        valid_data     = flag_check && check_fields_ok && !check_duplicate;" \
        "wire        valid_data     = flag_check && check_fields_ok;"
    mutate slots_shared exec_parser.v tb_exec_parser sessions \
        "wire [8:0]  work_write_address = {engine_session, message_slot, work_row};" \
        "wire [8:0]  work_write_address = {4'd0, message_slot, work_row};"
    mutate cache_kept exec_parser.v tb_exec_parser formats \
        "        if (rst || layout_write || flag_check) begin" \
        "        if (rst) begin"
    mutate bad_frame_kept exec_parser.v tb_exec_parser sessions \
        "    wire        frame_kept     = !frame_reloads[class_session] && frame_commit;" \
        "    wire        frame_kept     = !frame_reloads[class_session];"
    mutate fill_price_ignored exec_parser.v tb_exec_parser basic \
        "operand_price <= hold_fill_price;" \
        "operand_price <= hold_price;"
    mutate release_overwritten exec_parser.v tb_exec_parser release_pair \
        "if (result_release && hold_valid && !(hold_start && !spare_valid)) begin" \
        "if (1'b0) begin"
    mutate record_ignores_hold exec_parser.v tb_exec_parser record_hold \
        "record_settle == 2'd0 && !exec_record_waiting;" \
        "record_settle == 2'd0;"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
