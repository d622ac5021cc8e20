#!/usr/bin/env bash
# Bitstream of the committed seed
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${PNR_DIR:-build/pnr}
COMMITTED_SEED=${COMMITTED_SEED:-1}
LOG_NAME=${PNR_LOG_NAME:-pnr.log}
SUMMARY=${TIMING_SUMMARY:-$OUT/timing_summary.txt}
ECPPACK=${ECPPACK:-ecppack}

# Find the committed seed among the seed folders
committed=""
for folder in "$@"; do
    if [ "$(basename "$folder")" = "seed$COMMITTED_SEED" ]; then
        committed=$folder
    fi
done
if [ -z "$committed" ]; then
    echo "bitstream: no folder of the committed seed $COMMITTED_SEED among: $*"
    exit 1
fi

# Judge every seed, after removing a bitstream left from an earlier run
rm -f "$committed/herringbone.bit"
verdict=0
mkdir -p "$(dirname "$SUMMARY")"
python3 flow/timing_report.py --log-name "$LOG_NAME" --committed "$COMMITTED_SEED" "$@" > "$SUMMARY" || verdict=$?
cat "$SUMMARY"
if [ "$verdict" -ne 0 ]; then
    echo "bitstream: not packed, the committed seed $COMMITTED_SEED and one other seed must pass timing_report.py (exit $verdict)"
    exit 1
fi

# Pack the committed seed
"$ECPPACK" --compress "$committed/herringbone.config" "$committed/herringbone.bit"
echo "bitstream: $committed/herringbone.bit"
