#!/usr/bin/env bash
# Each flow check passes its good input and fails its bad one
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/top/selftest
CASES=tests/cases/flow
mkdir -p "$OUT"
passed=0
failed=0

# Expect a command to exit as given and to print every listed text
expect() {
    local want=$1 name=$2 command=$3
    shift 3
    local rc=0
    bash -c "$command" > "$OUT/$name.txt" 2>&1 || rc=$?
    local ok=1
    if [ "$want" = pass ] && [ "$rc" -ne 0 ]; then ok=0; fi
    if [ "$want" = fail ] && [ "$rc" -eq 0 ]; then ok=0; fi
    for text in "$@"; do
        grep -qF -- "$text" "$OUT/$name.txt" || { echo "selftest: $name lacks '$text'"; ok=0; }
    done
    if [ "$ok" -eq 1 ]; then
        echo "selftest: $name gives $want as expected (exit $rc)"
        passed=$((passed + 1))
    else
        echo "selftest: FAIL $name, wanted $want, exit $rc"
        tail -5 "$OUT/$name.txt"
        failed=$((failed + 1))
    fi
}

# Pin plan: the committed table, then one with four planted faults
expect pass pinplan_good "python3 flow/pinplan.py --check-only"
sed -e 's/^client_rxc\[0\] *P6 *PCLKT7_0/client_rxc[0]         P7     PCLKT7_0/' \
    -e 's/^client_rx_ctl\[0\] *P7 /client_rx_ctl[0]      H6 /' \
    -e 's/^venue_txd\[3\] *K30 /venue_txd[3]          K32 /' \
    -e '/^usb_be\[2\] /d' \
    -e 's/^status_led\[0\] *AK32/status_led[0]         AB30/' \
    constraints/pins.txt > "$OUT/pins_bad.txt"
expect fail pinplan_bad "python3 flow/pinplan.py --check-only --pins $OUT/pins_bad.txt" \
    "client_rxc[0] needs PCLKT7_0, site P7" \
    "site K32 is assigned 2 times" \
    "usb_be has no site for bits [2]" \
    "status_led[0] on AB30 is in bank 3"

# Port check of the LPF: the committed file, then one without an IO_TYPE
expect pass lpf_good "python3 flow/check_lpf.py tests/cases/flow_ports.json herringbone_top constraints/herringbone.lpf"
grep -v 'IOBUF PORT "usb_be\[2\]"' constraints/herringbone.lpf > "$OUT/missing_io_type.lpf"
expect fail lpf_bad "python3 flow/check_lpf.py tests/cases/flow_ports.json herringbone_top $OUT/missing_io_type.lpf" \
    "usb_be[2] has no IO_TYPE"

# Global lines: fabric clocks on lines 0 to 3, then fabric clocks left off the globals
expect pass globals_good "python3 flow/check_globals.py $CASES/globals_good.txt"
expect fail globals_bad "python3 flow/check_globals.py $CASES/globals_fabric_skipped.txt" \
    "core_clk is not routed on any global line"
expect fail globals_empty "python3 flow/check_globals.py tests/cases/flow_ports.json" "no 'Routing globals' section"

# Reset grouping: a netlist already mapped to flip-flops has no clear to mark
expect fail reset_groups_mapped "python3 flow/reset_groups.py tests/cases/flow_ports.json $OUT/reset_groups_out.json 16" \
    "is not the one before flip-flop mapping"

# Timing summary: two clean seeds, then a committed seed with a hold violation
expect pass timing_good "python3 flow/timing_report.py --log-name pnr_excerpt.txt --committed 2 $CASES/timing_hold/seed2 $CASES/timing_hold/seed3"
expect fail timing_hold "python3 flow/timing_report.py --log-name pnr_excerpt.txt --committed 1 $CASES/timing_hold/seed1 $CASES/timing_hold/seed2" \
    "seed 1: FAIL, 1 hold violations"
expect fail timing_no_hold_report "python3 flow/timing_report.py --log-name pnr_excerpt.txt --committed 2 $CASES/timing_nohold/seed2 $CASES/timing_nohold/seed3" \
    "seed 2: FAIL, no hold report"

# A seed stopped by its time cap fails, and the others are still summarized
expect fail timing_capped "python3 flow/timing_report.py --log-name pnr_excerpt.txt --committed 3 $CASES/timing_capped/seed2 $CASES/timing_capped/seed3" \
    "seed 3: FAIL, nextpnr exit capped" "seed 2: PASS"

# A seed whose routed crossings break their bounds fails
expect fail timing_crossing "python3 flow/timing_report.py --log-name pnr_excerpt.txt --committed 3 $CASES/timing_crossing/seed2 $CASES/timing_crossing/seed3" \
    "seed 3: FAIL, crossing check exit 1"

# Pack gate: the committed seed is packed only when it passes and one other seed passes too.
# Seed 1 left its fabric clocks off the global lines although nextpnr exited 0, and seed 4
# broke the hold bound.
GATE=$OUT/pack_gate
rm -rf "$GATE"
for seed in 1 2 3 4; do
    mkdir -p "$GATE/seed$seed"
    cp "$CASES/pack_gate/seed$seed/"* "$GATE/seed$seed/"
    python3 flow/check_globals.py "$GATE/seed$seed/pnr_excerpt.txt" > "$GATE/seed$seed/globals.txt"
    echo $? > "$GATE/seed$seed/globals.rc"
    printf '.device LFE5U-85F\n' > "$GATE/seed$seed/herringbone.config"
done
pack_gate() {
    local committed=$1
    shift
    echo "PNR_LOG_NAME=pnr_excerpt.txt TIMING_SUMMARY=$GATE/summary_$committed.txt COMMITTED_SEED=$committed bash flow/bitstream.sh $*"
}
expect fail pack_gate_globals "$(pack_gate 1 $GATE/seed1 $GATE/seed2 $GATE/seed3); status=\$?; \
    if [ -e $GATE/seed1/herringbone.bit ]; then echo 'bitstream of seed 1 written'; exit 0; fi; exit \$status" \
    "seed 1: FAIL, global line check exit 1" "pnr: FAIL, committed seed 1 fails, 2 other seeds pass" "bitstream: not packed, the committed seed 1"
expect fail pack_gate_alone "$(pack_gate 2 $GATE/seed2 $GATE/seed4); status=\$?; \
    if [ -e $GATE/seed2/herringbone.bit ]; then echo 'bitstream of seed 2 written'; exit 0; fi; exit \$status" \
    "seed 4: FAIL, hold bound violated on tx_clk" "pnr: FAIL, committed seed 2 passes, 0 other seeds pass" "bitstream: not packed, the committed seed 2"
expect pass pack_gate_good "$(pack_gate 2 $GATE/seed2 $GATE/seed3) && test -s $GATE/seed2/herringbone.bit" \
    "pnr: PASS, committed seed 2 passes, 1 other seeds pass" "bitstream: $GATE/seed2/herringbone.bit"

# A placement summary without the placer's estimate fails
expect pass placed_good "python3 flow/timing_report.py --placed --log-name pnr_excerpt.txt $CASES/placed/seed3"
expect fail placed_no_estimate "python3 flow/timing_report.py --placed --log-name rc $CASES/placed/seed3" \
    "seed 3: FAIL, no placement estimate"

# Regions: a table that fits, then one whose region cannot hold its cells
yosys -q -p "read_verilog $CASES/regions_design.v; synth_ecp5 -top regions_design -json $OUT/regions_design.json" > "$OUT/regions_design.log" 2>&1
for table in good full; do
    echo "nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $OUT/regions_design.json --pre-place flow/regions.py --placer static --no-route --log $OUT/regions_$table.log" > "$OUT/regions_$table.sh"
done
expect pass regions_good "REGION_TABLE=$CASES/regions_good.txt REGION_REPORT=$OUT/regions_good_report.txt bash $OUT/regions_good.sh && cat $OUT/regions_good_report.txt" \
    "corner           TRELLIS_COMB"
expect fail regions_full "REGION_TABLE=$CASES/regions_full.txt REGION_REPORT=$OUT/regions_full_report.txt bash $OUT/regions_full.sh; cat $OUT/regions_full_report.txt; grep -q 'over-full' $OUT/regions_full_report.txt && exit 1" \
    "over-full: corner holds"

# Crossing check: a dump excerpt of the routed top without the lanes, then one
# with the watchdog lapse synchronizer gone and an unlisted one in its place.
# The excerpt predates the read capture on tx_clk90, so that row is not built.
NOT_BUILT="--not-built 'Receive words' --not-built 'Link status' --not-built 'Receive clock watch' \
    --not-built 'Start-of-frame toggle' --not-built 'Transmit words' --not-built 'Decisions' --not-built 'Outcomes' \
    --not-built 'Sent and stomped frame events' --not-built 'Suppressed frame events' --not-built 'Lane faults' \
    --not-built 'SDRAM read data'"
expect pass crossings_good "python3 flow/crossing_check.py --dump $CASES/crossing_dump_good.txt $NOT_BUILT"
expect fail crossings_missing "python3 flow/crossing_check.py --dump $CASES/crossing_dump_missing.txt $NOT_BUILT" \
    "Watchdog lapse: no connection to watchdog.lapsed_sync.stage" \
    "unlisted crossing watchdog.expired (tx_clk) -> registers.expired_sync.stage (core_clk)"
expect fail crossings_no_dump "python3 flow/crossing_check.py --dump $OUT/none.json" "no dump"

# Crossing check on the decision and outcome FIFOs of lane 1, which sit in the playout's
# generate block: the same excerpt with their connections added (written by
# crossing_dump_playout.py) must pass on the register table, and fail once the outcome
# pointer row lacks the block's scope
python3 - "$CASES/crossing_dump_good.txt" "$CASES/crossing_dump_playout.txt" "$OUT/crossing_dump_playout.json" <<'MERGE'
import json, sys
dump = json.load(open(sys.argv[1]))
dump["arcs"] += json.load(open(sys.argv[2]))["arcs"]
json.dump(dump, open(sys.argv[3], "w"), indent=1, sort_keys=True)
MERGE
python3 - doc/clocks_resets.rst "$OUT/clocks_resets_outcome_row.rst" <<'PLANT'
import re, sys
lines = open(sys.argv[1]).read().splitlines()
spans = None
planted = 0
for number, line in enumerate(lines):
    if re.match(r"^=+( +=+)+ *$", line):
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", line)]
    elif spans and len(spans) >= 4 and line[:spans[1][0]].strip() == "Outcomes" and \
            line[spans[1][0]:spans[2][0]].strip() == "gray":
        start, stop = spans[3][0], spans[4][0] if len(spans) > 4 else len(line)
        lines[number] = line[:start] + "``*_playout.outcome_fifo.*_gray_meta``".ljust(stop - start) + line[stop:]
        planted += 1
if planted != 1:
    sys.exit("selftest: %d Outcomes gray rows in %s" % (planted, sys.argv[1]))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PLANT
NOT_BUILT_LANE="--not-built 'Receive words' --not-built 'Link status' --not-built 'Receive clock watch' \
    --not-built 'Start-of-frame toggle' --not-built 'Transmit words' \
    --not-built 'Sent and stomped frame events' --not-built 'Suppressed frame events' --not-built 'Lane faults' --not-built 'SDRAM read data'"
expect pass crossings_playout "python3 flow/crossing_check.py --dump $OUT/crossing_dump_playout.json $NOT_BUILT_LANE" \
    "crossing_check: PASS"
expect fail crossings_playout_row "python3 flow/crossing_check.py --dump $OUT/crossing_dump_playout.json \
    --document $OUT/clocks_resets_outcome_row.rst $NOT_BUILT_LANE" \
    "Outcomes: no connection to *_playout.outcome_fifo.*_gray_meta in the routed design" \
    "unlisted crossing datapath.lanes[1].lane.order_playout.decisions.outcome_fifo.write_gray (tx_clk) -> datapath.lanes[1].lane.order_playout.decisions.outcome_fifo.write_gray_meta (core_clk)"

# Resources table: a synthesis report, then one with an unknown unit and one with an unparsed line
cp doc/resources.rst "$OUT/resources.rst"
RESOURCES="python3 flow/resources_table.py --document $OUT/resources.rst --commit selftest --utilization"
expect pass resources_good "$RESOURCES $CASES/utilization_good.txt" "rows over their budget by more than a fifth"
sed '/^    exec_parser /i\    session_kill            4      0      0       0      0    0     0                0' \
    "$CASES/utilization_good.txt" > "$OUT/utilization_unknown_unit.txt"
expect fail resources_unknown_unit "$RESOURCES $OUT/utilization_unknown_unit.txt" \
    "module session_kill lies in no budget row"
sed 's/^\(    mac_rx  *8  *\)1816 /\11,816 /' "$CASES/utilization_good.txt" > "$OUT/utilization_unparsed.txt"
expect fail resources_unparsed "$RESOURCES $OUT/utilization_unparsed.txt" "does not parse"
expect fail resources_no_report "$RESOURCES $OUT/none.txt" "no $OUT/none.txt"

# Placement picture from a placement dump, then from a dump with an unreadable line
expect pass placement_dump_good "python3 flow/placement_picture.py $CASES/placement_dump_good.txt $OUT/placement_dump.png 4" "4 cells" 
expect fail placement_dump_bad "python3 flow/placement_picture.py $CASES/placement_dump_bad.txt $OUT/placement_dump_bad.png 4" "line 1 cannot be read"

echo "selftest: $passed checks behaved, $failed did not"
[ "$failed" -eq 0 ]
