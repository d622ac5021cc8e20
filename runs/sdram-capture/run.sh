#!/bin/sh
# SDRAM read capture on tx_clk90: the controller out of context, then with its pins placed
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/runs/sdram-capture
build=$root/build/runs/sdram-capture
mkdir -p "$build"
cd "$build"

# Strip the I/O cell requests and the clock cell, which need real pins
echo "controller: synthesis"
yosys -q -l ooc_synth.log -p "read_verilog $root/rtl/journal/sdram_controller.v; \
    synth_ecp5 -nowidelut -top sdram_controller; delete t:ODDRX1F; setattr -unset syn_useioff *; opt_clean; \
    write_json sdram_controller.json; tee -q -o ooc_stat.txt stat" || exit 1

for seed in ${SEEDS:-1 2 3}; do
    echo "controller: placement and routing at 167 MHz, seed $seed"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --json sdram_controller.json \
        --freq 167 --seed "$seed" --threads 1 --log ooc_seed$seed.log > /dev/null 2>&1
    echo "controller: seed $seed exit $?"
    grep -E "Max frequency for clock|Max delay posedge capture_clk" ooc_seed$seed.log | tail -2 || echo "controller: seed $seed has no timing report"
done

# Place the controller with the gateway's clocks and SDRAM pins
echo "pins: synthesis"
yosys -q -l pins_synth.log -p "read_verilog $root/rtl/top/clocks.v $root/rtl/journal/sdram_controller.v \
    $root/rtl/lib/sync_bit.v $root/rtl/lib/reset_sync.v $here/sdram_paths.v; \
    synth_ecp5 -nowidelut -top sdram_paths; write_json sdram_paths.json" || exit 1

# Keep the LPF lines of the ports and clock nets this design has
python3 - sdram_paths.json "$root/constraints/herringbone.lpf" sdram_paths.lpf <<'PY'
import json, re, sys
ports = json.load(open(sys.argv[1]))["modules"]["sdram_paths"]["ports"]
names = {"tx_clk90", "sdram_clock", "core_clk", "feed_clk"}
for name, port in ports.items():
    names.add(name)
    names.update("%s[%d]" % (name, index) for index in range(len(port["bits"])))
with open(sys.argv[3], "w") as out:
    for line in open(sys.argv[2]):
        match = re.search(r'(?:PORT|COMP|NET) "([^"]+)"', line)
        if match is None or match.group(1) in names:
            out.write(line)
PY

echo "pins: placement and routing, seed 1"
CROSSING_DUMP=$build/crossings.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json sdram_paths.json \
    --lpf sdram_paths.lpf --placer static --seed 1 --threads 1 --post-route "$root/flow/crossing_check.py" \
    --post-route "$here/pin_routes.py" --log pins.log > /dev/null 2>&1
echo "pins: exit $?"
echo "pins: $(grep -c 'IOLOGIC component controller.dq_capture' pins.log) read data registers in I/O cells"
grep "routing clock net tx_clk90" pins.log
python3 -c '
import json
arcs = [a for a in json.load(open("crossings.json"))["arcs"] if a["launch_clock"] == "tx_clk90"]
delays = [a["delay_ps"] / 1000 for a in arcs]
print("pins: %d read data transfers, %.3f to %.3f ns" % (len(arcs), min(delays), max(delays)))
'
for group in dq_out sdram_dqm; do
    awk -v group=$group 'index($1, group) { n++; if (!min || $4 < min) min = $4; if ($4 > max) max = $4 }
        END { printf "pins: %s, %d pins, routed %.3f to %.3f ns\n", group, n, min / 1000, max / 1000 }' pin_routes.txt
done

# Ask for the write data registers in the I/O cells as well
echo "pins: write data registers marked for the I/O cells too"
yosys -q -p "read_json sdram_paths.json; hierarchy -top sdram_paths; \
    select w:controller.sdram_dq_out %ci1 t:TRELLIS_FF %i; setattr -set syn_useioff 1; select -clear; \
    write_json both_marked.json" || exit 1
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json both_marked.json --lpf sdram_paths.lpf --pack-only \
    --log both_marked.log > /dev/null 2>&1
echo "pins: exit $?, $(grep -c '^ERROR' both_marked.log) errors"
echo "pins: flip-flops left in the fabric, write data in the fabric and marked for the I/O cells:" \
    "$(sed -nE 's/.*TRELLIS_FF: *([0-9]+).*/\1/p' pins.log)" "$(sed -nE 's/.*TRELLIS_FF: *([0-9]+).*/\1/p' both_marked.log)"
