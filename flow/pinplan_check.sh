#!/usr/bin/env bash
# The committed LPF and pinout must be what the pin plan writes
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/top/pinplan
mkdir -p "$OUT"
python3 flow/pinplan.py --lpf "$OUT/herringbone.lpf" --pinout "$OUT/pinout.rst"
diff -u constraints/herringbone.lpf "$OUT/herringbone.lpf"
diff -u doc/pinout.rst "$OUT/pinout.rst"
echo "pinplan: committed LPF and pinout match"
