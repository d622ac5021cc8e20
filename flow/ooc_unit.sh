#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of one unit
#
#   flow/ooc_unit.sh UNIT FREQ_MHZ FILE...
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
    echo "usage: flow/ooc_unit.sh UNIT FREQ_MHZ FILE..." >&2
    exit 2
fi
UNIT=$1
FREQ=$2
shift 2
FILES="$*"
OUT=build/ooc/$UNIT
STAMP_INPUTS="$FILES flow/ooc_unit.sh text:unit=$UNIT text:freq=$FREQ"
mkdir -p "$OUT"

# Print the achieved Fmax of every clock
report_fmax() {
    python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
for clock, value in sorted(report.get("fmax", {}).items()):
    print("ooc: clock %-30s Fmax %7.2f MHz, target %s MHz" % (clock, value["achieved"], sys.argv[2]))
' "$OUT/report.json" "$FREQ"
}

if python3 flow/stamp.py check "$OUT/ooc.stamp" "$OUT/report.json" "$OUT/rc" -- $STAMP_INPUTS; then
    echo "ooc: $UNIT is up to date"
    report_fmax
    exit "$(cat "$OUT/rc")"
fi
rm -f "$OUT/ooc.stamp"

echo "ooc: yosys on $UNIT, log in $OUT/synth.log"
yosys -q -l "$OUT/synth.log" -p "
read_verilog $FILES
synth_ecp5 -nowidelut -top $UNIT -json $OUT/$UNIT.json
tee -q -o $OUT/stat.txt stat
"

echo "ooc: nextpnr-ecp5 --out-of-context at $FREQ MHz, log in $OUT/pnr.log"
rc=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$OUT/$UNIT.json" --freq "$FREQ" --report "$OUT/report.json" \
    --log "$OUT/pnr.log" > /dev/null 2>&1 || rc=$?

grep -E "^Info:\s+(TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW|DP16KD|MULT18X18D):" "$OUT/pnr.log" | head -5 || true
echo "$rc" > "$OUT/rc"
report_fmax
python3 flow/stamp.py write "$OUT/ooc.stamp" -- $STAMP_INPUTS
echo "ooc: nextpnr exit $rc"
exit $rc
