# Placement regions, run inside nextpnr with --pre-place
#
# flow/regions.txt gives each region's rectangles and the cells it takes.
# Every cell goes to the first region whose pattern matches its name and
# whose kind covers its type (logic: LUT, flip-flop and LUT RAM cells;
# memory: block RAMs; multiplier: MULT18X18D and its ALU). A cell that no
# pattern matches is left free. A rule may name a growth in percent, the room
# that the field upgrade keeps for those cells, which counts against the
# region as if it were built. The script counts each region's cells against
# the sites inside its rectangles, writes the table to REGION_REPORT and stops
# the run when a region holds more than it can place, because the placer
# would otherwise search for a legal placement that does not exist.
import collections
import os
import re

TABLE = os.environ.get("REGION_TABLE", "flow/regions.txt")
REPORT = os.environ.get("REGION_REPORT", "regions.txt")
DRY_RUN = os.environ.get("REGION_DRY_RUN", "") == "1"

KINDS = {
    "logic": ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"),
    "memory": ("DP16KD",),
    "multiplier": ("MULT18X18D", "ALU54B"),
}
# A logic region may fill at most this share of its sites, to leave the
# placer room to legalise carry chains and shared clock and reset nets
LOGIC_LIMIT = float(os.environ.get("REGION_LOGIC_LIMIT", "0.85"))

# Read the table
areas = collections.OrderedDict()
rules = []
for number, line in enumerate(open(TABLE).read().splitlines(), 1):
    line = line.split("#", 1)[0].strip()
    if not line:
        continue
    fields = line.split()
    if fields[0] == "area" and len(fields) == 6:
        areas.setdefault(fields[1], []).append(tuple(int(value) for value in fields[2:]))
    elif fields[0] == "cells" and len(fields) in (4, 5) and fields[2] in KINDS:
        growth = float(fields[4]) / 100.0 if len(fields) == 5 else 0.0
        rules.append((fields[1], fields[2], re.compile(fields[3]), growth))
    else:
        raise SystemExit("regions: %s line %d cannot be read: %s" % (TABLE, number, line))
for name, kind, _, _ in rules:
    if name not in areas:
        raise SystemExit("regions: cells for %s, which has no area" % name)

# Count the sites inside each region
capacity = collections.defaultdict(collections.Counter)
region_bels = collections.defaultdict(list)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    bel_type = str(ctx.getBelType(bel))
    for name, rectangles in areas.items():
        for x0, y0, x1, y1 in rectangles:
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                capacity[name][bel_type] += 1
                region_bels[name].append(bel)
                break

# Build each region from its rectangles
for name, rectangles in areas.items():
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for bel in region_bels[name]:
        location = ctx.getBelLocation(bel)
        if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
            ctx.addBelToRegion(name, bel)

# Assign the cells
need = collections.defaultdict(collections.Counter)
grown = collections.defaultdict(collections.Counter)
free = collections.Counter()
for cell_name, cell in ctx.cells:
    cell_type = str(cell.type)
    for name, kind, pattern, growth in rules:
        if cell_type in KINDS[kind] and pattern.search(cell_name):
            ctx.constrainCellToRegion(cell_name, name)
            need[name][cell_type] += 1
            grown[name][cell_type] += 1.0 + growth
            break
    else:
        free[cell_type] += 1

# Report each region against its sites
problems = []
with open(REPORT, "w") as report:
    report.write("%-16s %-14s %8s %8s %8s %6s\n" % ("region", "cell type", "cells", "grown", "sites", "fill"))
    for name in areas:
        for cell_type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
            cells = need[name][cell_type]
            sites = capacity[name][cell_type]
            if cells == 0 and sites == 0:
                continue
            fill = grown[name][cell_type] / sites if sites else float("inf")
            report.write("%-16s %-14s %8d %8d %8d %5.0f%%\n"
                         % (name, cell_type, cells, round(grown[name][cell_type]), sites, 100.0 * fill))
            limit = LOGIC_LIMIT if cell_type in KINDS["logic"] else 1.0
            if fill > limit:
                problems.append("%s holds %d %s cells, %d with growth, on %d sites"
                                % (name, cells, cell_type, round(grown[name][cell_type]), sites))
    for cell_type, cells in sorted(free.items()):
        report.write("%-16s %-14s %8d\n" % ("(free)", cell_type, cells))
    for problem in problems:
        report.write("over-full: %s\n" % problem)
print("regions: %d regions, table in %s" % (len(areas), REPORT))
if problems:
    raise SystemExit("regions: " + "; ".join(problems))
if DRY_RUN:
    raise SystemExit("regions: dry run, stopped before placement")
