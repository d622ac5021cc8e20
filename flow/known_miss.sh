#!/usr/bin/env bash
# Reason a check is listed as a known miss
# Prints the reason given for NAME in LIST (one "name reason" line each), or nothing.
[ -f "$1" ] || exit 0
awk -v name="$2" '$1 == name { $1 = ""; sub(/^ /, ""); print; exit }' "$1"
