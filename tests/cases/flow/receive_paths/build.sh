#!/usr/bin/env bash
# Synthesis, placement and routing of the receive paths
set -euo pipefail
cd "$(dirname "$0")/../../../.."

OUT=${RECEIVE_DIR:-build/pnr/receive_paths}
mkdir -p "$OUT"

# Synthesize with the gateway's own receive, clock and library sources
echo "receive_paths: yosys, log in $OUT/synth.log"
yosys -q -l "$OUT/synth.log" -p "
read_verilog rtl/top/clocks.v rtl/mac/rgmii_rx.v rtl/mac/mac_rx.v rtl/mac/crc32.v rtl/lib/async_fifo.v \
    rtl/lib/sync_bit.v rtl/lib/toggle_sync.v rtl/lib/reset_sync.v tests/cases/flow/receive_paths/receive_paths.v
synth_ecp5 -nowidelut -top receive_paths
write_json $OUT/receive_paths.json
"

# Keep only the LPF lines of ports that this design has
python3 - "$OUT/receive_paths.json" constraints/herringbone.lpf "$OUT/receive_paths.lpf" <<'PY'
import json, re, sys
ports = json.load(open(sys.argv[1]))["modules"]["receive_paths"]["ports"]
names = set()
for name, port in ports.items():
    names.add(name)
    names.update("%s[%d]" % (name, index) for index in range(len(port["bits"])))
kept = 0
with open(sys.argv[3], "w") as out:
    for line in open(sys.argv[2]):
        match = re.search(r'(?:PORT|COMP) "([^"]+)"', line)
        if match and match.group(1) not in names:
            continue
        out.write(line)
        kept += 1
print("receive_paths: kept %d LPF lines" % kept)
PY

# Place and route with the crossing check after routing
echo "receive_paths: nextpnr, log in $OUT/pnr.log"
CROSSING_DUMP="$OUT/crossings.json" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$OUT/receive_paths.json" \
    --lpf "$OUT/receive_paths.lpf" --placer static --seed 1 --threads 1 --post-route flow/crossing_check.py \
    --write "$OUT/routed.json" --log "$OUT/pnr.log" > /dev/null 2>&1
echo "receive_paths: routed, crossing dump in $OUT/crossings.json"
