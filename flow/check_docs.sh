#!/usr/bin/env bash
# Every document must parse as reStructuredText without a warning
set -euo pipefail
cd "$(dirname "$0")/.."

failed=0
for document in doc/*.rst; do
    if python3 -m docutils --halt=warning --report=warning "$document" /dev/null; then
        echo "check_docs: $document parses"
    else
        echo "check_docs: FAIL $document"
        failed=$((failed + 1))
    fi
done
[ "$failed" -eq 0 ]
