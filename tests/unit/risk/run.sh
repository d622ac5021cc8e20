#!/usr/bin/env bash
# Risk unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/risk
out=$root/build/risk/unit
mkdir -p "$out"

# sources per testbench, relative to the rtl folder
sources_for() {
    case $1 in
        tb_notional)         echo "risk/notional.v" ;;
        tb_rate_buckets)     echo "risk/rate_buckets.v" ;;
        tb_instrument_table) echo "risk/instrument_table.v" ;;
        tb_feed_decoder)     echo "feed/feed_decoder.v" ;;
        tb_risk_lane|tb_risk_lane_close) echo "risk/risk_lane.v risk/notional.v risk/rate_buckets.v risk/instrument_table.v" ;;
        tb_feed_silence)     echo "feed/feed_decoder.v risk/risk_lane.v risk/notional.v risk/rate_buckets.v risk/instrument_table.v" ;;
    esac
}

testbenches="tb_notional tb_rate_buckets tb_instrument_table tb_feed_decoder tb_risk_lane tb_risk_lane_close tb_feed_silence"

# testbench source and defines; the close-check case is the lane bench built on its own
bench_for() {
    case $1 in
        tb_risk_lane_close) echo "-DCLOSE_CHECKS $here/tb_risk_lane.v" ;;
        *)                  echo "$here/$1.v" ;;
    esac
}

# Compile and run one testbench against an rtl folder. Prints the
# testbench's own count line and sets tb_passed and tb_failed. A testbench
# that does not build, crashes or never prints its count counts as failed.
run_one() {
    local tb=$1 rtl=$2 work=$3 files="" f log line
    for f in $(sources_for "$tb"); do files="$files $rtl/$f"; done
    mkdir -p "$work"
    log=$work/$tb.log
    tb_passed=0
    tb_failed=1
    if ! iverilog -g2005 -Wall -o "$work/$tb.vvp" $(bench_for "$tb") $files > "$work/$tb.build.log" 2>&1; then
        echo "$tb: does not build (see $work/$tb.build.log)"
        return
    fi
    timeout 900 vvp -n "$work/$tb.vvp" > "$log" 2>&1
    grep '^FAIL' "$log" | sed -E 's/ \(cycle [0-9]+\)$//' | sort | uniq -c | head -8
    line=$(grep -E "^[a-z_]+: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "$tb: no result line (see $log)"
        return
    fi
    echo "$line"
    tb_passed=$(echo "$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/')
    tb_failed=$(echo "$line" | sed -E 's/.* ([0-9]+) failed$/\1/')
}

# Planted faults for run.sh --mutants, one line each with tab-separated
# fields: id, file, testbench that must catch it, original text and
# replacement text.
mutants() {
    cat <<'LIST'
table_bypass	risk/instrument_table.v	tb_instrument_table	feed_bypass <= port_b_feed_write && (port_b_address == port_a_address);	feed_bypass <= 1'b0;
table_latency	risk/instrument_table.v	tb_instrument_table	localparam INSTRUMENT_LATENCY = 7;	localparam INSTRUMENT_LATENCY = 6;
rate_forgets_current	risk/rate_buckets.v	tb_rate_buckets	head_base - {3'd0, expire} + {3'd0, head_current};	head_base - {3'd0, expire};
rate_fixed_window	risk/rate_buckets.v	tb_rate_buckets	wire [18:0] advanced_base = head_base - {3'd0, expire} + {3'd0, head_current};	wire [18:0] advanced_base = 19'd0;
notional_no_saturation	risk/notional.v	tb_notional	price_quantity_big <= (|product_hh) | (|low_sum[49:32]);	price_quantity_big <= 1'b0;
feed_ignores_fcs	feed/feed_decoder.v	tb_feed_decoder	frame_long && rx_fcs_ok)	frame_long)
feed_no_silence	feed/feed_decoder.v	tb_feed_silence	&& (silence_time > feed_silence);	&& 1'b0;
lane_collar_boundary	risk/risk_lane.v	tb_risk_lane	({1'b0, order_price} > s3_ask_limit)	({1'b0, order_price} >= s3_ask_limit)
lane_ignores_table_stale	risk/risk_lane.v	tb_risk_lane	(stale || s3_stale ||	(s3_stale ||
lane_no_credit_undo	risk/risk_lane.v	tb_risk_lane	credit_undo_valid    <= (head_kind == 2'd1);	credit_undo_valid    <= 1'b0;
lane_charges_forced	risk/risk_lane.v	tb_risk_lane	(s4_code == 5'd0) && !order_forced && undo_room	(s4_code == 5'd0) && undo_room
lane_account_range	risk/risk_lane.v	tb_risk_lane	s3_account_fail    <= |order_account_full[31:11];	s3_account_fail    <= |order_account_full[31:12];
lane_clip_boundary	risk/risk_lane.v	tb_risk_lane	(order_quantity > {8'd0, entry_clip})	(order_quantity >= {8'd0, entry_clip})
lane_sell_collar_boundary	risk/risk_lane.v	tb_risk_lane	({1'b0, order_price} < s3_bid_limit)	({1'b0, order_price} <= s3_bid_limit)
lane_duplicate_code	risk/risk_lane.v	tb_risk_lane	else if (issue_duplicate)      issue_code = CODE_DUPLICATE;	else if (issue_duplicate)      issue_code = CODE_FULL;
lane_decision_late	risk/risk_lane.v	tb_risk_lane	localparam RESULT = ISSUE + ORDER_LATENCY + 1;	localparam RESULT = ISSUE + ORDER_LATENCY + 2;
lane_checks_close	risk/risk_lane.v	tb_risk_lane	localparam CHECK_SPACING = 9;	localparam CHECK_SPACING = 12;
lane_counts_forced_rate	risk/risk_lane.v	tb_risk_lane	wire check_counted = check_taken && (check_force != 5'd12) && (check_force != 5'd13);	wire check_counted = check_taken;
lane_resumed_enters	risk/risk_lane.v	tb_risk_lane	wire       issue_enters    = (i_force != 5'd12) && !order_resumed;	wire       issue_enters    = (i_force != 5'd12);
lane_forced_instrument	risk/risk_lane.v	tb_risk_lane	s3_instrument <= (entry_present && !order_own_code) ? entry_instrument : 13'd0;	s3_instrument <= entry_present ? entry_instrument : 13'd0;
lane_forced_account	risk/risk_lane.v	tb_risk_lane	(order_own_code && !order_account_valid) ? 11'd0 : order_account_full[10:0];	order_account_full[10:0];
lane_undo_64	risk/risk_lane.v	tb_risk_lane	parameter UNDO_DEPTH_LOG2    = 9	parameter UNDO_DEPTH_LOG2    = 6
rate_counts_refused	risk/rate_buckets.v	tb_rate_buckets	head_write_data    = {check_parity, check_base, stage2_fail ? check_current : counted};	head_write_data    = {check_parity, check_base, counted};
LIST
}

# replace one literal string, failing when it is not there exactly once
plant() {
    python3 - "$1" "$2" "$3" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
}

if [ "${1:-}" = "--mutants" ]; then
    caught=0
    missed=0
    while IFS=$'\t' read -r id file tb old new; do
        echo "mutant $id: $file, expecting $tb to fail"
        work=$out/mutants/$id
        rm -rf "$work"
        mkdir -p "$work/rtl"
        cp -r "$root/rtl/risk" "$root/rtl/feed" "$work/rtl/"
        if ! plant "$work/rtl/$file" "$old" "$new"; then
            echo "mutant $id: text not found once in $file"
            missed=$((missed + 1))
            continue
        fi
        run_one "$tb" "$work/rtl" "$work"
        if [ "$tb_failed" -gt 0 ]; then
            echo "mutant $id: caught"
            caught=$((caught + 1))
        else
            echo "mutant $id: MISSED"
            missed=$((missed + 1))
        fi
    done < <(mutants)
    echo "$caught caught, $missed missed"
    [ "$missed" -eq 0 ]
    exit
fi

passed=0
failed=0
for tb in $testbenches; do
    echo "running $tb"
    run_one "$tb" "$root/rtl" "$out"
    passed=$((passed + tb_passed))
    failed=$((failed + tb_failed))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
