#!/usr/bin/env bash
# Packing with nextpnr
set -euo pipefail
cd "$(dirname "$0")/.."

NETLIST=${NETLIST:-build/synth/herringbone.json}
OUT=${PACK_DIR:-build/pnr/pack}
LPF=constraints/herringbone.lpf
STAMP_INPUTS="$NETLIST $LPF flow/pack.sh flow/check_lpf.py"
mkdir -p "$OUT"

if python3 flow/stamp.py check "$OUT/pack.stamp" "$OUT/pack.log" -- $STAMP_INPUTS; then
    echo "pack: $OUT/pack.log is up to date"
    exit 0
fi
rm -f "$OUT/pack.stamp"

# Check that every port has a site and an I/O standard
python3 flow/check_lpf.py "$NETLIST" herringbone_top "$LPF"

echo "pack: nextpnr-ecp5 --pack-only, log in $OUT/pack.log"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$NETLIST" --lpf "$LPF" --pack-only \
    --log "$OUT/pack.log" > /dev/null 2>&1 || { tail -20 "$OUT/pack.log"; echo "pack: nextpnr failed"; exit 1; }

sed -n '/Device utilisation/,/^Info: *$/p' "$OUT/pack.log"

# Every resource must fit the device
over=$(grep -E "^Info:\s+[A-Za-z0-9_]+:\s+[0-9]+/\s*[0-9]+" "$OUT/pack.log" | awk '{split($3, part, "/"); if (part[1] + 0 > $4 + 0) print $2, $3, $4}')
if [ -n "$over" ]; then
    echo "pack: FAIL, the design does not fit the device:"
    echo "$over" | sed 's/^/    /'
    exit 1
fi

# Every clock constraint must name a net of the design
if grep -q "ignoring clock constraint" "$OUT/pack.log"; then
    grep "ignoring clock constraint" "$OUT/pack.log"
    if [ "${ALLOW_MISSING_CLOCKS:-0}" != "1" ]; then
        echo "pack: FAIL, a clock constraint names no net"
        exit 1
    fi
fi
python3 flow/stamp.py write "$OUT/pack.stamp" -- $STAMP_INPUTS
echo "pack: done"
