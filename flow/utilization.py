#!/usr/bin/env python3
# Utilization per unit from yosys stat -json
import json
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
COLUMNS = [
    ("LUT4", "LUT4"),
    ("CCU2C", "CCU2C"),
    ("TRELLIS_DPR16X4", "LUTRAM"),
    ("TRELLIS_FF", "FF"),
    ("DP16KD", "EBR"),
    ("MULT18X18D", "MULT"),
]


def pretty(name):
    name = name.lstrip("\\")
    match = re.match(r"\$paramod\$[0-9a-f]+\\(.*)", name)
    if match:
        return match.group(1)
    match = re.match(r"\$paramod\\([^\\]+)\\", name)
    return match.group(1) if match else name


def main(path):
    stat = json.load(open(path))
    modules = stat["modules"]
    tops = [name for name in modules if pretty(name) == "herringbone_top"]
    if len(tops) != 1:
        sys.exit("utilization: no single herringbone_top in %s" % path)

    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        counts = {}
        for cell_type, count in modules[name]["num_cells_by_type"].items():
            child = cell_type if cell_type in modules else "\\" + cell_type
            if child in modules:
                for key, value in total(child).items():
                    counts[key] = counts.get(key, 0) + count * value
            else:
                counts[cell_type] = counts.get(cell_type, 0) + count
        totals[name] = counts
        return counts

    # Merge the instances below each unit by module name, so that the four
    # lanes, which differ only in a parameter, make one row with count 4
    def scaled(node, factor):
        return {"count": node["count"] * factor,
                "counts": {key: value * factor for key, value in node["counts"].items()},
                "children": {label: scaled(child, factor) for label, child in node["children"].items()}}

    def merge(target, node):
        target["count"] += node["count"]
        for key, value in node["counts"].items():
            target["counts"][key] = target["counts"].get(key, 0) + value
        for label, child in node["children"].items():
            merge(target["children"].setdefault(label, {"count": 0, "counts": {}, "children": {}}), child)

    def tree(name):
        node = {"count": 1, "counts": dict(total(name)), "children": {}}
        for cell_type, count in modules[name]["num_cells_by_type"].items():
            child = cell_type if cell_type in modules else "\\" + cell_type
            if child in modules:
                slot = node["children"].setdefault(pretty(child), {"count": 0, "counts": {}, "children": {}})
                merge(slot, scaled(tree(child), count))
        return node

    rows = []

    def walk(label, entry, depth):
        counts = entry["counts"]
        luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
        rows.append(["  " * depth + label, str(entry["count"])]
                    + [str(counts.get(key, 0)) for key, _ in COLUMNS] + [str(luts)])
        for child_label in sorted(entry["children"]):
            walk(child_label, entry["children"][child_label], depth + 1)

    walk(pretty(tops[0]), tree(tops[0]), 0)
    header = ["Unit", "Count"] + [label for _, label in COLUMNS] + ["LUT4 with carry"]
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]

    def line(row):
        return "  ".join(row[0].ljust(widths[0]) if k == 0 else row[k].rjust(widths[k])
                         for k in range(len(row)))

    print("Synthesis utilization per unit (yosys synth_ecp5 -nowidelut -noflatten).")
    print("Counts include every instance below a unit. LUT4 with carry counts each CCU2C as two LUT4.")
    print()
    print(line(header))
    print(line(["-" * w for w in widths]))
    for row in rows:
        print(line(row))
    print()
    design = total(tops[0])
    luts = design.get("LUT4", 0) + 2 * design.get("CCU2C", 0)
    print("Device LFE5U-85F:")
    print("  LUT4 with carry  %6d of %6d  %5.1f%%" % (luts, DEVICE["LUT4"], 100.0 * luts / DEVICE["LUT4"]))
    for key, label in (("TRELLIS_FF", "FF"), ("DP16KD", "EBR"), ("MULT18X18D", "MULT")):
        used = design.get(key, 0)
        print("  %-16s %6d of %6d  %5.1f%%" % (label, used, DEVICE[key], 100.0 * used / DEVICE[key]))
    print("  LUT RAM cells    %6d (TRELLIS_DPR16X4, placed in slices beside the LUT4 above)"
          % design.get("TRELLIS_DPR16X4", 0))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: utilization.py STAT_JSON")
    sys.exit(main(sys.argv[1]))
