#!/usr/bin/env python3
# Mark small synchronous clears for mapping into logic
#
#   reset_groups.py IN_JSON OUT_JSON LIMIT
#
# Every flip-flop of an ECP5 logic tile shares one clock and one LSR net, so
# each LSR net with a few flip-flops on it takes whole tiles for itself. The
# script reads the netlist that synth_ecp5 leaves before it maps flip-flops and
# marks with unmap_reset every $_SDFF* cell whose reset net drives at most LIMIT
# such cells, unless the net is a domain reset (driven by a flip-flop or named
# *rst). synth.sh then maps those clears into the LUTs with dffunmap.
import collections
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reset_groups.py IN_JSON OUT_JSON LIMIT")
    design = json.load(open(sys.argv[1]))
    limit = int(sys.argv[3])
    total = marked = nets = 0

    for module in design["modules"].values():
        cells = module.get("cells", {})

        # Find the driver type and the names of every net bit
        drivers = {}
        for cell in cells.values():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        drivers[bit] = cell["type"]
        names = collections.defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net["bits"]:
                names[bit].append(name)

        # Count the clears on each reset net
        loads = collections.Counter()
        clears = []
        for name, cell in cells.items():
            if cell["type"].startswith("$_SDFF"):
                reset = cell["connections"]["R"][0]
                loads[reset] += 1
                clears.append((name, reset))
        total += len(clears)

        # Mark the clears of small nets that are not domain resets
        small = set()
        for name, reset in clears:
            driver = drivers.get(reset, "")
            domain = ("DFF" in driver) or any(n.split(".")[-1].endswith("rst") for n in names.get(reset, []))
            if isinstance(reset, str) or domain or loads[reset] > limit:
                continue
            cells[name].setdefault("attributes", {})["unmap_reset"] = "1"
            small.add(reset)
            marked += 1
        nets += len(small)

    if total == 0:
        sys.exit("reset_groups: no $_SDFF* cell in %s, so the netlist is not the one before flip-flop mapping"
                 % sys.argv[1])
    json.dump(design, open(sys.argv[2], "w"))
    print("reset_groups: %d of %d synchronous clears on %d reset nets of at most %d are mapped into logic"
          % (marked, total, nets, limit))


if __name__ == "__main__":
    main()
