#!/bin/sh
# Out-of-context synthesis, placement and routing of one order parser at 120 MHz.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/parser/ooc
mkdir -p "$build"
cd "$build"

echo "synthesis"
yosys -q -l synth.log -p "read_verilog $root/rtl/parser/layout_table.v $root/rtl/parser/message_log.v \
    $root/rtl/parser/session_table.v $root/rtl/parser/header_parser.v $root/rtl/parser/part_planner.v \
    $root/rtl/parser/message_framer.v $root/rtl/parser/order_parser.v; \
    synth_ecp5 -nowidelut -top order_parser -json order_parser.json; tee -q -o synth_stat.txt stat" || exit 1

for seed in ${SEEDS:-1 2 3}; do
    echo "placement and routing, seed $seed"
    if nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json order_parser.json \
        --freq 120 --seed "$seed" --log pnr_seed$seed.log > /dev/null 2>&1; then
        result=met
    else
        result="not met"
    fi
    grep -q "Program finished normally\|Max frequency" pnr_seed$seed.log || { echo "seed $seed: no timing report"; exit 1; }
    echo "seed $seed: 120 MHz $result, $(grep 'Max frequency for clock' pnr_seed$seed.log | tail -1 | sed 's/.*: //')"
done
first=$(echo ${SEEDS:-1 2 3} | cut -d' ' -f1)
grep -E "^Info:[[:space:]]+(DP16KD|TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW):" pnr_seed$first.log
