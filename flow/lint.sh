#!/usr/bin/env bash
# Lint of the whole top level with verilator
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=build/top
SOURCES=$(ls rtl/*/*.v | sort | tr "\n" " ")
mkdir -p "$OUT"

echo "lint: verilator -Wall on $(echo $SOURCES | wc -w) files, log in $OUT/lint.log"
rc=0
verilator --lint-only -Wall --default-language 1364-2005 --top-module herringbone_top \
    flow/lint.vlt tests/sim/lint/ecp5_stubs.v $SOURCES > "$OUT/lint.log" 2>&1 || rc=$?

# Summarize the findings by rule and file
grep -E "^%(Warning|Error)" "$OUT/lint.log" | sed -E 's/^(%[A-Za-z-]+): ([^:]+):.*/\1 \2/' | sort | uniq -c | sort -rn || true
count=$(grep -cE "^%(Warning|Error)-" "$OUT/lint.log" || true)
if [ "$rc" -ne 0 ] || [ "$count" -ne 0 ]; then
    echo "lint: FAIL, $count findings, verilator exit $rc"
    exit 1
fi
echo "lint: PASS, no findings"
