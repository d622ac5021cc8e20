#!/bin/sh
# Out-of-context synthesis, placement and routing of one order parser at 120 MHz.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/parser/ooc
seed=${SEED:-1}
mkdir -p "$build"
cd "$build"

echo "synthesis"
yosys -q -l synth.log -p "read_verilog $root/rtl/parser/layout_table.v $root/rtl/parser/message_log.v \
    $root/rtl/parser/session_table.v $root/rtl/parser/header_parser.v $root/rtl/parser/part_planner.v \
    $root/rtl/parser/message_framer.v $root/rtl/parser/order_parser.v; \
    synth_ecp5 -nowidelut -top order_parser -json order_parser.json; tee -q -o synth_stat.txt stat"

echo "placement and routing, seed $seed"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json order_parser.json \
    --freq 120 --seed "$seed" --report report_seed$seed.json --log pnr_seed$seed.log

grep -A12 "Device utilisation" pnr_seed$seed.log
grep "Max frequency for clock" pnr_seed$seed.log | tail -1
