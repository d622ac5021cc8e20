#!/usr/bin/env python3
# The fabric clocks must be routed on global lines 0 to 7
import re
import sys

REQUIRED = ["core_clk", "tx_clk", "sdram_clock", "bridge_clk"]

if len(sys.argv) < 2:
    sys.exit("usage: check_globals.py NEXTPNR_LOG [CLOCK_NET...]")
log_path = sys.argv[1]
required = sys.argv[2:] or REQUIRED

lines = open(log_path, errors="replace").read().splitlines()
if not any("Routing globals..." in line for line in lines):
    print("check_globals: FAIL, %s has no 'Routing globals' section" % log_path)
    sys.exit(1)

assigned = {}
for line in lines:
    match = re.search(r"routing clock net (\S+) using global (\d+)\s*$", line)
    if match:
        assigned[match.group(1)] = int(match.group(2))

for net, line_number in sorted(assigned.items(), key=lambda item: item[1]):
    print("check_globals: global %2d  %s" % (line_number, net))

problems = []
for net in required:
    if net not in assigned:
        problems.append("%s is not routed on any global line" % net)
    elif assigned[net] > 7:
        problems.append("%s is on global %d, outside lines 0 to 7" % (net, assigned[net]))
for message in problems:
    print("check_globals: " + message)
print("check_globals: %s, %d clocks on globals, %d required on lines 0 to 7"
      % ("FAIL" if problems else "PASS", len(assigned), len(required)))
sys.exit(1 if problems else 0)
