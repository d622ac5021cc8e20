#!/usr/bin/env bash
# Synthesis with yosys
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD_DATAPATH=${BUILD_DATAPATH:-1}
OUT=${SYNTH_DIR:-build/synth}
SOURCES=$(ls rtl/*/*.v | sort | tr "\n" " ")
RIPPLE_WIDTH=${RIPPLE_WIDTH:-8}
STAMP_INPUTS="$SOURCES flow/synth.sh flow/utilization.py flow/reset_groups.py text:BUILD_DATAPATH=$BUILD_DATAPATH text:limit=${RESET_GROUP_LIMIT:-16} text:ripple=$RIPPLE_WIDTH"
mkdir -p "$OUT"

# Skip when the sources are unchanged
if python3 flow/stamp.py check "$OUT/herringbone.stamp" "$OUT/herringbone.json" "$OUT/utilization.txt" -- $STAMP_INPUTS; then
    echo "synth: $OUT/herringbone.json is up to date"
    exit 0
fi
rm -f "$OUT/herringbone.stamp"

# Map up to the flip-flops with the hierarchy kept. Adders and comparators
# of up to RIPPLE_WIDTH bits go into LUTs, because nextpnr packs every carry
# chain with four more logic cells than its CCU2C hold. The order parser is
# left out, so its decision path keeps the chains.
echo "synth: yosys on $(echo $SOURCES | wc -w) files, BUILD_DATAPATH=$BUILD_DATAPATH, log in $OUT/synth.log"
yosys -q -l "$OUT/synth.log" -p "
read_verilog $SOURCES
chparam -set BUILD_DATAPATH $BUILD_DATAPATH herringbone_top
synth_ecp5 -nowidelut -noflatten -top herringbone_top -run begin:map_gates
techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=$RIPPLE_WIDTH %i A:src=rtl?parser?* %d
synth_ecp5 -nowidelut -noflatten -top herringbone_top -run map_gates:map_ffs
delete =A:whitebox =A:blackbox
write_json $OUT/before_ffs.json
"

# Move small synchronous clears into logic, because every flip-flop of a
# logic tile shares one LSR net and small LSR groups leave the placer no room
python3 flow/reset_groups.py "$OUT/before_ffs.json" "$OUT/before_ffs_marked.json" "${RESET_GROUP_LIMIT:-16}" | tee "$OUT/reset_groups.txt"

# Map the rest, count each unit, then flatten for placement
yosys -q -l "$OUT/synth_map.log" -p "
read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v
read_json $OUT/before_ffs_marked.json
hierarchy -top herringbone_top
dffunmap -srst-only a:unmap_reset
synth_ecp5 -nowidelut -noflatten -top herringbone_top -run map_ffs:
tee -q -o $OUT/stat.json stat -json -top herringbone_top
flatten
opt_clean
tee -q -o $OUT/stat_flat.txt stat
write_json $OUT/herringbone.json
"

# Every cell left must be a device primitive; a module read with an empty
# body would otherwise stay behind as a black box
python3 - "$OUT/herringbone.json" <<'PY'
import json, sys
primitives = {"LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B",
              "DCCA", "EHXPLLL", "ODDRX1F", "IDDRX1F", "DELAYG", "BB", "IB", "OB", "OBZ", "$_TBUF_",
              "$scopeinfo"}
cells = json.load(open(sys.argv[1]))["modules"]["herringbone_top"]["cells"]
unknown = sorted({cell["type"] for cell in cells.values()} - primitives)
if unknown:
    sys.exit("synth: FAIL, cells that are not device primitives: " + ", ".join(unknown))
print("synth: %d cells, all device primitives" % len(cells))
PY

echo "synth: utilization per unit"
python3 flow/utilization.py "$OUT/stat.json" > "$OUT/utilization.txt"
cat "$OUT/utilization.txt"

python3 flow/stamp.py write "$OUT/herringbone.stamp" -- $STAMP_INPUTS
echo "synth: wrote $OUT/herringbone.json"
