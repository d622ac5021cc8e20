#!/usr/bin/env bash
# Run every unit test script that exists
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
for script in tests/unit/*/run.sh; do
    [ -e "$script" ] || continue
    echo "unit: $script"
    if bash "$script"; then
        passed=$((passed + 1))
    else
        echo "unit: FAIL $script"
        failed=$((failed + 1))
    fi
done
echo "unit: $passed scripts passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
