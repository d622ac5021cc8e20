#!/usr/bin/env python3
# Resources per unit against the budget rows
import argparse
import os
import re
import subprocess
import sys

DEFAULT_UTILIZATION = "build/synth/utilization.txt"
DEFAULT_DOCUMENT = "doc/resources.rst"
START_MARKER = ".. resources-table-start"
END_MARKER = ".. resources-table-end"

DEVICE = {"luts": 83640, "ebr": 208, "mult": 156}

# Budget rows of the customer statement: name here, customer's unit, count,
# LUTs, block RAMs, multipliers, and the modules each row holds
ROWS = [
    ("MACs and port counters", "Gigabit MAC, RGMII I/O, FIFOs, counters", 9, 18000, 18, 0,
     ["mac_rx", "rgmii_rx", "rgmii_tx", "port_counters"]),
    ("Order parser", "Offset-table order parser", 4, 6000, 4, 0,
     ["order_parser"]),
    ("Risk lane", "Risk check pipeline", 4, 8800, 0, 48,
     ["risk_lane", "notional"]),
    ("Playout", "In-flight delay and neuter/FCS rewrite", 4, 4800, 8, 0,
     ["playout"]),
    ("Execution parser and open-order table", "Execution parser, 2,048-entry open-order table", 4, 6000, 32, 32,
     ["exec_parser", "open_order_table"]),
    ("Credit engine", "Account credit engine, 2,048 accounts with ECC", 1, 3000, 16, 0,
     ["credit_engine"]),
    ("Instrument table and feed decoder", "Instrument table (8,192 x 128 bits), feed decoder", 1, 2500, 64, 0,
     ["instrument_table", "feed_decoder"]),
    ("Rate buckets", "Session rate buckets", 4, 2400, 4, 0,
     ["rate_buckets"]),
    ("Journal, bridge, registers, watchdog", "Journal, SDRAM controller, bridge, registers, watchdog", 1, 3500, 8, 0,
     ["journal", "ft_bridge", "register_block", "watchdog", "lane_fault", "clocks"]),
]
UPGRADE_MODULES = ["order_parser", "exec_parser", "playout"]
UPGRADE_GROWTH = 0.1
WIRING = "Top level and lane wiring"
WIRING_MODULES = {"herringbone_top", "lane", "reset_sync", "sync_bit", "toggle_sync"}
OVER = 1.2

COLUMNS = ["Count", "LUT4", "CCU2C", "LUTRAM", "FF", "EBR", "MULT", "LUT4 with carry"]
TABLE_HEADER = re.compile(r"^Unit +" + " +".join(re.escape(name) for name in COLUMNS) + r"$")
TABLE_RULE = re.compile(r"^-+( +-+){8}$")
TABLE_ROW = re.compile(r"^( *)(\S+) +" + " +".join([r"(\d+)"] * 8) + r"$")


def fail(message):
    sys.exit("resources_table: FAIL, " + message)


def read_tree(path):
    if not os.path.isfile(path):
        fail("no %s (run bash flow/synth.sh)" % path)
    lines = open(path).read().splitlines()
    header = [k for k, line in enumerate(lines) if TABLE_HEADER.match(line)]
    if len(header) != 1:
        fail("%s has no single table header" % path)
    start = header[0]
    if start + 1 >= len(lines) or not TABLE_RULE.match(lines[start + 1]):
        fail("%s has no rule under its table header" % path)

    # Parse every line up to the blank line that ends the table
    nodes = []
    stack = []
    for number in range(start + 2, len(lines)):
        line = lines[number]
        if not line.strip():
            break
        match = TABLE_ROW.match(line)
        if not match or len(match.group(1)) % 2:
            fail("%s line %d does not parse: %r" % (path, number + 1, line))
        depth = len(match.group(1)) // 2
        if depth > len(stack) or (depth == 0 and nodes):
            fail("%s line %d is not below a unit: %r" % (path, number + 1, line))
        values = [int(value) for value in match.groups()[2:]]
        node = {"name": match.group(2), "values": dict(zip(COLUMNS, values)), "children": []}
        if node["values"]["LUT4 with carry"] != node["values"]["LUT4"] + 2 * node["values"]["CCU2C"]:
            fail("%s line %d: LUT4 with carry is not LUT4 plus twice CCU2C" % (path, number + 1))
        del stack[depth:]
        if stack:
            stack[-1]["children"].append(node)
        stack.append(node)
        nodes.append(node)
    else:
        fail("%s ends inside its table" % path)
    if not nodes or nodes[0]["name"] != "herringbone_top":
        fail("%s does not start with herringbone_top" % path)
    return nodes[0]


def assign(root):
    row_of = {}
    for title, _, _, _, _, _, modules in ROWS:
        for module in modules:
            row_of[module] = title
    totals = {title: dict.fromkeys(COLUMNS[1:], 0) for title in [row[0] for row in ROWS] + [WIRING]}
    counts = {}
    found = {module: False for module in row_of}

    # Give every module's own cells to its nearest row, the wiring row at the top
    def walk(node, inherited):
        row = row_of.get(node["name"], inherited)
        if node["name"] in row_of:
            found[node["name"]] = True
        if row is None:
            if node["name"] not in WIRING_MODULES:
                fail("module %s lies in no budget row; add it to ROWS in flow/resources_table.py" % node["name"])
            row = WIRING
        own = dict(node["values"])
        for child in node["children"]:
            for key in COLUMNS[1:]:
                own[key] -= child["values"][key]
        for key in COLUMNS[1:]:
            if own[key] < 0:
                fail("children of %s hold more %s than the unit itself" % (node["name"], key))
            totals[row][key] += own[key]
        for child in node["children"]:
            walk(child, None if row == WIRING else row)

    walk(root, None)

    # Count a row's instances by its first module wherever it sits
    def instances(node, module):
        own = node["values"]["Count"] if node["name"] == module else 0
        return own + sum(instances(child, module) for child in node["children"])

    for title, _, _, _, _, _, modules in ROWS:
        counts[title] = instances(root, modules[0])

    # Sum every instance of the modules that the field upgrade grows
    def module_total(node, module):
        if node["name"] == module:
            return dict(node["values"])
        total = dict.fromkeys(COLUMNS[1:], 0)
        for child in node["children"]:
            for key, value in module_total(child, module).items():
                if key in total:
                    total[key] += value
        return total

    upgrade = sum(luts(module_total(root, module)) for module in UPGRADE_MODULES)
    missing = sorted(module for module, seen in found.items() if not seen)
    if missing:
        fail("no unit in the netlist for " + ", ".join(missing))
    for key in COLUMNS[1:]:
        if sum(total[key] for total in totals.values()) != root["values"][key]:
            fail("the rows do not add up to the design's %s" % key)
    return totals, counts, upgrade


def luts(total):
    # A LUT RAM cell takes four LUTs of the device
    return total["LUT4 with carry"] + 4 * total["LUTRAM"]


def number(value):
    return "{:,}".format(value)


def over(used, budget, label):
    if budget == 0:
        return "%s (row has none)" % label if used else None
    ratio = used / budget
    return "%s %.2fx" % (label, ratio) if ratio > OVER else None


def simple_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(row[k]).ljust(widths[k]) for k in range(len(row))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def render(totals, counts, upgrade, commit, source):
    budget_rows = []
    holding_rows = []
    flagged = []
    design = dict.fromkeys(COLUMNS[1:], 0)
    for total in totals.values():
        for key in design:
            design[key] += total[key]
    for title, customer, count, lut_budget, ebr_budget, mult_budget, modules in ROWS:
        total = totals[title]
        flags = [flag for flag in (over(luts(total), lut_budget, "LUTs"),
                                   over(total["EBR"], ebr_budget, "block RAMs"),
                                   over(total["MULT"], mult_budget, "multipliers")) if flag]
        if flags:
            flagged.append(title)
        budget_rows.append([title, "%d of %d" % (counts[title], count), number(luts(total)), number(lut_budget),
                            total["EBR"], ebr_budget, total["MULT"], mult_budget, ", ".join(flags) or "no"])
        holding_rows.append([title, customer, ", ".join(modules), number(total["LUT4 with carry"]),
                             number(total["LUTRAM"]), number(total["FF"])])
    wiring = totals[WIRING]
    budget_rows.append([WIRING, "", number(luts(wiring)), "", wiring["EBR"], "", wiring["MULT"], "", ""])
    holding_rows.append([WIRING, "", "herringbone_top, lane and their synchronizers", number(wiring["LUT4 with carry"]),
                         number(wiring["LUTRAM"]), number(wiring["FF"])])
    lut_total = sum(row[3] for row in ROWS)
    ebr_total = sum(row[4] for row in ROWS)
    mult_total = sum(row[5] for row in ROWS)
    design_flags = [flag for flag in (over(luts(design), lut_total, "LUTs"),
                                      over(design["EBR"], ebr_total, "block RAMs"),
                                      over(design["MULT"], mult_total, "multipliers")) if flag]
    budget_rows.append(["Whole design", "", number(luts(design)), number(lut_total), design["EBR"], ebr_total,
                        design["MULT"], mult_total, ", ".join(design_flags) or "no"])
    budget_rows.append(["Device", "", number(DEVICE["luts"]), "", DEVICE["ebr"], "", DEVICE["mult"], "", ""])
    holding_rows.append(["Whole design", "", "", number(design["LUT4 with carry"]), number(design["LUTRAM"]),
                         number(design["FF"])])

    out = [START_MARKER, "", ".. Generated by flow/resources_table.py from %s. Do not edit." % source, ""]
    out.append("Netlist of commit %s (``bash flow/synth.sh``)." % commit)
    out.append("")
    out += simple_table(["Row", "Count", "LUTs", "LUT budget", "Block RAMs", "Block RAM budget", "Multipliers",
                         "Multiplier budget", "Over by more than a fifth"], budget_rows)
    out.append("")
    out += simple_table(["Row", "Customer's unit", "Modules", "LUT4 with carry", "LUT RAM", "Flip-flops"],
                        holding_rows)
    growth = int(round(UPGRADE_GROWTH * upgrade))
    grown = luts(design) + growth
    modules = ", ".join("``%s``" % module for module in UPGRADE_MODULES[:-1]) + " and ``%s``" % UPGRADE_MODULES[-1]
    out += ["", "The field upgrade adds up to a tenth to the %s LUTs of %s. That is %s LUTs, which brings the design "
            "to %s LUTs, %.1f%% of the device." % (number(upgrade), modules, number(growth), number(grown),
                                                   100.0 * grown / DEVICE["luts"])]
    out += ["", END_MARKER]
    return out, flagged


def netlist_commit():
    # Take the commit only when the netlist is from the checked-in sources
    listing = subprocess.run(["bash", "-c", "ls rtl/*/*.v | sort"], capture_output=True, text=True)
    sources = listing.stdout.split()
    if listing.returncode != 0 or not sources:
        fail("cannot list the RTL sources")
    inputs = sources + ["flow/synth.sh", "flow/utilization.py", "flow/reset_groups.py",
                        "text:BUILD_DATAPATH=1", "text:limit=" + os.environ.get("RESET_GROUP_LIMIT", "16"),
              "text:ripple=" + os.environ.get("RIPPLE_WIDTH", "8")]
    stamp = subprocess.run([sys.executable, "flow/stamp.py", "check", "build/synth/herringbone.stamp",
                            "build/synth/herringbone.json", DEFAULT_UTILIZATION, "--"] + inputs)
    if stamp.returncode != 0:
        fail("build/synth is not the full-design netlist of the present sources (run bash flow/synth.sh)")
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "flow/synth.sh", "flow/utilization.py",
                              "flow/reset_groups.py"], capture_output=True, text=True)
    if changed.returncode != 0:
        fail("git status failed: " + changed.stderr.strip())
    if changed.stdout.strip():
        fail("the sources differ from the last commit, so the netlist has no commit:\n" + changed.stdout.rstrip())
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        fail("git rev-parse failed: " + head.stderr.strip())
    return head.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Write the resources table of doc/resources.rst")
    parser.add_argument("--utilization", help="default " + DEFAULT_UTILIZATION)
    parser.add_argument("--document", help="default " + DEFAULT_DOCUMENT)
    parser.add_argument("--commit", help="commit to name for a utilization file other than the synthesis output")
    arguments = parser.parse_args()
    root_folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    utilization = os.path.abspath(arguments.utilization or os.path.join(root_folder, DEFAULT_UTILIZATION))
    document = os.path.abspath(arguments.document or os.path.join(root_folder, DEFAULT_DOCUMENT))
    os.chdir(root_folder)
    source = os.path.relpath(utilization)

    if arguments.commit is None:
        if utilization != os.path.abspath(DEFAULT_UTILIZATION):
            fail("a utilization file other than %s needs --commit" % DEFAULT_UTILIZATION)
        commit = netlist_commit()
    else:
        commit = arguments.commit

    root = read_tree(source)
    print("resources_table: read %s, commit %s" % (source, commit))
    totals, counts, upgrade = assign(root)
    table, flagged = render(totals, counts, upgrade, commit, source)
    for line in table[6:-2]:
        print("  " + line)

    if not os.path.isfile(document):
        fail("no %s" % document)
    lines = open(document).read().splitlines()
    if lines.count(START_MARKER) != 1 or lines.count(END_MARKER) != 1:
        fail("%s needs exactly one %s and one %s" % (document, START_MARKER, END_MARKER))
    start, end = lines.index(START_MARKER), lines.index(END_MARKER)
    if end < start:
        fail("%s has its end marker before its start marker" % document)
    with open(document, "w") as handle:
        handle.write("\n".join(lines[:start] + table + lines[end + 1:]) + "\n")
    print("resources_table: %d rows over their budget by more than a fifth" % len(flagged))
    for title in flagged:
        print("resources_table: over, %s" % title)
    print("resources_table: wrote %s" % os.path.relpath(document))
    return 0


if __name__ == "__main__":
    sys.exit(main())
