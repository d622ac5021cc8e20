# Placement dump, run inside nextpnr with --pre-route
#
# Writes one line per placed cell (name, then its bel) to PLACEMENT_DUMP, so
# a seed stopped by its routing cap still leaves its placement for the
# placement picture.
import os

DUMP = os.environ.get("PLACEMENT_DUMP", "placement_cells.txt")

with open(DUMP, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel:
            out.write("%s %s\n" % (name, cell.bel))
print("placement_dump: wrote %s" % DUMP)
