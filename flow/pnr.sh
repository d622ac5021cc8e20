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
REGIONS=${PNR_REGIONS-}
ROUTER=${PNR_ROUTER:-router1}
THREADS=${PNR_THREADS:-1}
PLACE_CAP=${PNR_PLACE_CAP:-3600}
ROUTE_CAP=${PNR_ROUTE_CAP:-7200}
MODE=${PNR_MODE:-full}
export NETLIST OUT LPF REGIONS ROUTER THREADS PLACE_CAP ROUTE_CAP MODE

python3 flow/check_lpf.py "$NETLIST" herringbone_top "$LPF"

# Kill nextpnr when placement or routing outlasts its cap
#
# The phase is read from the log: routing starts at "Routing globals".
# A capped seed writes "capped" into its rc file, which the summary reports
# as a failed seed.
watch_caps() {
    local pid=$1 log=$2 capfile=$3
    local start routing_start now
    start=$(date +%s)
    routing_start=0
    while kill -0 "$pid" 2> /dev/null; do
        sleep 20
        now=$(date +%s)
        if [ "$routing_start" = 0 ] && grep -q "Routing globals" "$log" 2> /dev/null; then
            routing_start=$now
        fi
        if [ "$routing_start" = 0 ] && [ $((now - start)) -gt "$PLACE_CAP" ]; then
            echo "placement over its cap of $PLACE_CAP s" > "$capfile"
            kill "$pid" 2> /dev/null || true
        elif [ "$routing_start" != 0 ] && [ $((now - routing_start)) -gt "$ROUTE_CAP" ]; then
            echo "routing over its cap of $ROUTE_CAP s" > "$capfile"
            kill "$pid" 2> /dev/null || true
        fi
    done
}
export -f watch_caps

# Run one seed in its own folder, skipped when its inputs are unchanged
run_seed() {
    local seed=$1
    local dir="$OUT/seed$seed"
    local inputs="$NETLIST $LPF flow/pnr.sh flow/check_globals.py flow/hold_check.py flow/crossing_check.py flow/placement_dump.py doc/clocks_resets.rst text:seed=$seed text:router=$ROUTER text:threads=$THREADS text:mode=$MODE"
    local options=(--85k --package CABGA756 --speed 8 --lpf "$LPF" --seed "$seed" --threads "$THREADS")
    if [ -n "$REGIONS" ]; then
        inputs="$inputs $REGIONS flow/regions.txt"
        options+=(--pre-place "$REGIONS")
    fi
    case "$MODE" in
        full)  options+=(--json "$NETLIST" --placer static --router "$ROUTER" --pre-route flow/placement_dump.py
                         --post-route flow/hold_check.py --post-route flow/crossing_check.py
                         --report "$dir/report.json" --textcfg "$dir/herringbone.config" --write "$dir/routed.json") ;;
        place) options+=(--json "$NETLIST" --placer static --no-route --write "$dir/placed.json") ;;
        *)     echo "pnr: unknown PNR_MODE $MODE"; return 1 ;;
    esac
    mkdir -p "$dir"
    if python3 flow/stamp.py check "$dir/pnr.stamp" "$dir/pnr.log" "$dir/rc" "$dir/globals.rc" "$dir/crossing.rc" -- $inputs; then
        echo "pnr: seed $seed is up to date"
        return 0
    fi
    rm -f "$dir/pnr.stamp" "$dir/rc" "$dir/globals.rc" "$dir/hold.txt" "$dir/capped" "$dir/crossings.json" "$dir/crossing.rc" "$dir/crossing.txt"
    echo "pnr: seed $seed started ($MODE, $ROUTER, $THREADS threads, caps $PLACE_CAP s and $ROUTE_CAP s), log in $dir/pnr.log"
    local begin rc=0
    begin=$(date +%s)
    REGION_REPORT="$dir/regions.txt" HOLD_REPORT="$dir/hold.txt" CROSSING_DUMP="$dir/crossings.json" PLACEMENT_DUMP="$dir/placement_cells.txt" \
        nextpnr-ecp5 "${options[@]}" --log "$dir/pnr.log" > /dev/null 2>&1 &
    local pid=$!
    watch_caps "$pid" "$dir/pnr.log" "$dir/capped" &
    wait "$pid" || rc=$?
    wait
    if [ -f "$dir/capped" ]; then
        echo "capped" > "$dir/rc"
    else
        echo "$rc" > "$dir/rc"
    fi
    echo "$(( $(date +%s) - begin ))" > "$dir/seconds"

    # Check the global lines once the clocks are routed
    rc=0
    if [ "$MODE" = place ]; then
        echo "not routed" > "$dir/globals.txt"
        echo "place" > "$dir/globals.rc"
        echo "place" > "$dir/crossing.rc"
    else
        python3 flow/check_globals.py "$dir/pnr.log" > "$dir/globals.txt" || rc=$?
        echo "$rc" > "$dir/globals.rc"

        # Bound every listed crossing on the routed delays
        local crossing_rc=0
        python3 flow/crossing_check.py --dump "$dir/crossings.json" > "$dir/crossing.txt" 2>&1 || crossing_rc=$?
        echo "$crossing_rc" > "$dir/crossing.rc"
    fi
    python3 flow/stamp.py write "$dir/pnr.stamp" -- $inputs
    echo "pnr: seed $seed finished after $(cat "$dir/seconds") s, nextpnr exit $(cat "$dir/rc"), global line check exit $rc"
}
export -f run_seed

echo "pnr: seeds $SEEDS, $PNR_JOBS at a time"
printf '%s\n' $SEEDS | xargs -P "$PNR_JOBS" -I{} bash -c 'run_seed {}'

FOLDERS=$(for seed in $SEEDS; do echo "$OUT/seed$seed"; done)

# A placement run reports the placer's estimate only
if [ "$MODE" = place ]; then
    python3 flow/timing_report.py --placed --committed "$COMMITTED_SEED" $FOLDERS | tee "$OUT/placement_summary.txt"
    exit 0
fi

# Draw the placement of the committed seed, from its placement dump when routing was capped
if [ -s "$OUT/seed$COMMITTED_SEED/routed.json" ]; then
    python3 flow/placement_picture.py "$OUT/seed$COMMITTED_SEED/routed.json" "$OUT/placement.png" 4 | tee "$OUT/placement.txt"
elif [ -s "$OUT/seed$COMMITTED_SEED/placement_cells.txt" ]; then
    python3 flow/placement_picture.py "$OUT/seed$COMMITTED_SEED/placement_cells.txt" "$OUT/placement.png" 4 | tee "$OUT/placement.txt"
fi

# Judge the seeds, then pack the committed seed only when the run passes
PNR_DIR="$OUT" COMMITTED_SEED="$COMMITTED_SEED" bash flow/bitstream.sh $FOLDERS
