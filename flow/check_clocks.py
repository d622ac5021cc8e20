#!/usr/bin/env python3
"""Clock constraint check."""
# Every clock of the specification's clock table must have exactly one
# FREQUENCY constraint in the LPF, at the specified frequency.
import re
import sys

SPECIFICATION = "doc/specification.rst"
LPF = "constraints/herringbone.lpf"

# LPF name of each clock of the specification
LPF_NAMES = {
    "rx_client[i]": ["client_rxc[%d]" % lane for lane in range(4)],
    "rx_venue[i]": ["venue_rxc[%d]" % lane for lane in range(4)],
    "rx_feed": ["feed_rxc", "feed_clk"],
    "tx_clk": ["tx_clk"],
    "tx_clk90": ["tx_clk90"],
    "sdram_clk": ["sdram_clock"],
    "core_clk": ["core_clk"],
    "bridge_clk": ["usb_clk"],
}

specification = sys.argv[1] if len(sys.argv) > 1 else SPECIFICATION
lpf = sys.argv[2] if len(sys.argv) > 2 else LPF

# read the clock table
text = open(specification).read()
section = text[text.index("Clocks and resets\n"):]
expected = {}
for clock, megahertz in re.findall(r"^``([a-z_0-9\[\]]+)``\s+(\d+) MHz", section, re.M):
    expected[clock] = int(megahertz)
missing_rows = sorted(set(LPF_NAMES) - set(expected))
if missing_rows:
    sys.exit("check_clocks: FAIL, clock table lacks " + ", ".join(missing_rows))

# read the constraints
constraints = {}
for kind, name, value in re.findall(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', open(lpf).read(), re.M):
    constraints.setdefault(name, []).append(float(value))

problems = []
for clock, names in LPF_NAMES.items():
    for name in names:
        values = constraints.get(name, [])
        if len(values) != 1:
            problems.append("%s (%s) has %d FREQUENCY constraints" % (name, clock, len(values)))
        elif abs(values[0] - expected[clock]) > 1e-6:
            problems.append("%s (%s) is constrained at %g MHz, the specification says %d" % (name, clock, values[0], expected[clock]))
for message in problems:
    print("check_clocks: " + message)
print("check_clocks: %d clocks, %d problems" % (sum(len(n) for n in LPF_NAMES.values()), len(problems)))
sys.exit(1 if problems else 0)
