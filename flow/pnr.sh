#!/usr/bin/env bash
# Placement and routing with nextpnr, several seeds side by side
set -euo pipefail
cd "$(dirname "$0")/.."

NETLIST=${NETLIST:-build/synth/herringbone.json}
OUT=${PNR_DIR:-build/pnr}
SEEDS=${SEEDS:-"1 2 3 4"}
COMMITTED_SEED=${COMMITTED_SEED:-1}
PNR_JOBS=${PNR_JOBS:-$(echo $SEEDS | wc -w)}
LPF=constraints/herringbone.lpf
export NETLIST OUT LPF

python3 flow/check_lpf.py "$NETLIST" herringbone_top "$LPF"

# Run one seed in its own folder, skipped when its inputs are unchanged
run_seed() {
    local seed=$1
    local dir="$OUT/seed$seed"
    local inputs="$NETLIST $LPF flow/pnr.sh flow/check_globals.py flow/hold_check.py text:seed=$seed"
    mkdir -p "$dir"
    if python3 flow/stamp.py check "$dir/pnr.stamp" "$dir/pnr.log" "$dir/rc" "$dir/globals.rc" -- $inputs; then
        echo "pnr: seed $seed is up to date"
        return 0
    fi
    rm -f "$dir/pnr.stamp" "$dir/rc" "$dir/globals.rc" "$dir/hold.txt"
    echo "pnr: seed $seed started, log in $dir/pnr.log"
    local rc=0
    HOLD_REPORT="$dir/hold.txt" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$NETLIST" --lpf "$LPF" \
        --placer static --seed "$seed" --threads 1 --post-route flow/hold_check.py \
        --report "$dir/report.json" --textcfg "$dir/herringbone.config" --write "$dir/routed.json" \
        --log "$dir/pnr.log" > /dev/null 2>&1 || rc=$?
    echo "$rc" > "$dir/rc"
    rc=0
    python3 flow/check_globals.py "$dir/pnr.log" > "$dir/globals.txt" || rc=$?
    echo "$rc" > "$dir/globals.rc"
    python3 flow/stamp.py write "$dir/pnr.stamp" -- $inputs
    echo "pnr: seed $seed finished, nextpnr exit $(cat "$dir/rc"), global line check exit $rc"
}
export -f run_seed

echo "pnr: seeds $SEEDS, $PNR_JOBS at a time"
printf '%s\n' $SEEDS | xargs -P "$PNR_JOBS" -I{} bash -c 'run_seed {}'

# Pack the bitstream of the committed seed
if [ "$(cat "$OUT/seed$COMMITTED_SEED/rc")" = "0" ]; then
    ecppack --compress "$OUT/seed$COMMITTED_SEED/herringbone.config" "$OUT/seed$COMMITTED_SEED/herringbone.bit"
    echo "pnr: bitstream $OUT/seed$COMMITTED_SEED/herringbone.bit"
fi

# Draw the placement of the committed seed
if [ -s "$OUT/seed$COMMITTED_SEED/routed.json" ]; then
    python3 flow/placement_picture.py "$OUT/seed$COMMITTED_SEED/routed.json" "$OUT/placement.png" 4 | tee "$OUT/placement.txt"
fi

FOLDERS=$(for seed in $SEEDS; do echo "$OUT/seed$seed"; done)
python3 flow/timing_report.py --committed "$COMMITTED_SEED" $FOLDERS | tee "$OUT/timing_summary.txt"
