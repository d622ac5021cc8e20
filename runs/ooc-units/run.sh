#!/usr/bin/env bash
# Out-of-context timing of every unit
#
#   runs/ooc-units/run.sh [NAME...]
set -euo pipefail
cd "$(dirname "$0")/../.."

UNIT_TABLE=${UNIT_TABLE:-runs/ooc-units/units.txt}
SEEDS=${SEEDS:-"1 2 3"}
JOBS=${JOBS:-4}
TIME_LIMIT=${TIME_LIMIT:-5400}
OUT=${OOC_DIR:-build/ooc-units}
export UNIT_TABLE OUT TIME_LIMIT

for tool in yosys nextpnr-ecp5 python3 timeout; do
    command -v "$tool" > /dev/null || { echo "ooc: FAIL, $tool is not on PATH"; exit 1; }
done
[ -f "$UNIT_TABLE" ] || { echo "ooc: FAIL, no unit table $UNIT_TABLE"; exit 1; }

# Pick the units, all of the table by default
ALL=$(awk '!/^#/ && NF >= 4 { print $1 }' "$UNIT_TABLE")
UNITS=${*:-$ALL}
for name in $UNITS; do
    echo "$ALL" | grep -qx "$name" || { echo "ooc: FAIL, $name is not in $UNIT_TABLE"; exit 1; }
done

# Read one row of the table
unit_row() {
    awk -v name="$1" '!/^#/ && $1 == name { $1 = ""; print; exit }' "$UNIT_TABLE"
}
export -f unit_row

# Synthesize one unit, skipped when its sources are unchanged
synth_unit() {
    local name=$1
    local dir="$OUT/$name"
    local top clocks files
    read -r top clocks files <<< "$(unit_row "$name")"
    mkdir -p "$dir"
    if ! files=$(ls $files); then
        echo "no such source" > "$dir/synth.rc"
        echo "ooc: $name synthesis not run, a source is missing"
        return 0
    fi
    files=$(echo $files)
    local inputs="$files runs/ooc-units/run.sh runs/ooc-units/check_ports.py text:top=$top"
    if python3 flow/stamp.py check "$dir/synth.stamp" "$dir/netlist.json" "$dir/synth.rc" -- $inputs; then
        echo "ooc: $name synthesis is up to date"
        return 0
    fi
    rm -f "$dir/synth.stamp" "$dir/synth.rc" "$dir/netlist.json"
    echo "ooc: $name synthesis started, top $top, log in $dir/synth.log"

    # Check the hierarchy and every port of the wrapper's units
    local rc=0
    yosys -q -l "$dir/ports.log" -p "
read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
read_verilog $files
hierarchy -check -top $top
proc
select =* =A:whitebox %d =A:blackbox %d
write_json -selected -noscopeinfo $dir/hierarchy.json
select -clear
flatten
check
" > /dev/null 2>&1 || rc=$?
    if [ "$rc" = 0 ]; then
        python3 runs/ooc-units/check_ports.py "$dir/hierarchy.json" "$top" > "$dir/ports.txt" 2>&1 || rc=$?
        if grep -q "is used but has no driver" "$dir/ports.log"; then
            echo "ports: FAIL, undriven wires, see $dir/ports.log" >> "$dir/ports.txt"
            rc=1
        fi
    fi

    # Map to the device with the hierarchy flattened
    if [ "$rc" = 0 ]; then
        yosys -q -l "$dir/synth.log" -p "
read_verilog $files
synth_ecp5 -nowidelut -top $top -json $dir/netlist.json
tee -q -o $dir/stat.txt stat
" > /dev/null 2>&1 || rc=$?
    fi
    echo "$rc" > "$dir/synth.rc"
    python3 flow/stamp.py write "$dir/synth.stamp" -- $inputs
    echo "ooc: $name synthesis finished, exit $rc$([ "$rc" = 0 ] || echo ", see $dir/ports.txt and the logs")"
}
export -f synth_unit

# Place and route one unit on one seed, skipped when its inputs are unchanged
pnr_seed() {
    local name=$1
    local seed=$2
    local dir="$OUT/$name/seed$seed"
    local top clocks files
    read -r top clocks files <<< "$(unit_row "$name")"
    mkdir -p "$dir"
    if [ "$(cat "$OUT/$name/synth.rc" 2>/dev/null)" != 0 ]; then
        rm -f "$dir/pnr.stamp" "$dir/report.json"
        echo "synthesis failed" > "$dir/rc"
        echo "ooc: $name seed $seed not run, synthesis failed"
        return 0
    fi

    # One clock constraint per net
    printf 'ctx.addClock("%s", %s)\n' $(echo "$clocks" | tr ',=' '  ') > "$dir/clocks.py"

    local inputs="$OUT/$name/netlist.json $dir/clocks.py runs/ooc-units/run.sh text:seed=$seed text:limit=$TIME_LIMIT"
    if python3 flow/stamp.py check "$dir/pnr.stamp" "$dir/pnr.log" "$dir/rc" -- $inputs; then
        echo "ooc: $name seed $seed is up to date"
        return 0
    fi
    rm -f "$dir/pnr.stamp" "$dir/rc" "$dir/report.json"
    echo "ooc: $name seed $seed started, log in $dir/pnr.log"
    local rc=0
    timeout "$TIME_LIMIT" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
        --json "$OUT/$name/netlist.json" --pre-pack "$dir/clocks.py" --seed "$seed" --threads 1 \
        --report "$dir/report.json" --log "$dir/pnr.log" > /dev/null 2>&1 || rc=$?
    echo "$rc" > "$dir/rc"

    # Keep a finished run; a crash or a time-out is tried again on the next call
    if [ "$rc" = 0 ] || [ "$rc" = 1 ]; then
        python3 flow/stamp.py write "$dir/pnr.stamp" -- $inputs
    fi
    echo "ooc: $name seed $seed finished, nextpnr exit $rc"
}
export -f pnr_seed

# Synthesize, then place and route every unit and seed, JOBS at a time
echo "ooc: units $(echo $UNITS), seeds $SEEDS, $JOBS jobs at a time"
printf '%s\n' $UNITS | xargs -P "$JOBS" -I{} bash -c 'synth_unit {}'
for name in $UNITS; do
    for seed in $SEEDS; do
        echo "$name $seed"
    done
done | xargs -P "$JOBS" -L1 bash -c 'pnr_seed "$0" "$1"'

# Judge the reports
python3 runs/ooc-units/summary.py "$UNIT_TABLE" "$OUT" "$SEEDS" $UNITS | tee "$OUT/summary.txt"
exit "${PIPESTATUS[0]}"
