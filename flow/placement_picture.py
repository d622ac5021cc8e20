#!/usr/bin/env python3
# Placement picture
#
#   placement_picture.py PLACED_JSON OUT_PNG [SCALE]
#
# Draws every tile of the device that holds a placed cell, coloured by the
# unit that owns most of its cells, and prints the colour key with the cell
# count of every unit. The netlist is the one nextpnr writes with --write.
import json
import re
import struct
import sys
import zlib

# Units in the order they are matched against the cell's hierarchical name
UNITS = [
    ("order parser", r"\.parser\.", (230, 60, 50)),
    ("execution parser", r"\.exec\.", (40, 120, 220)),
    ("open-order table", r"\.open_orders\.", (110, 180, 250)),
    ("risk lane", r"\.risk\.", (240, 170, 30)),
    ("playout", r"_playout\.", (60, 170, 80)),
    ("MAC and counters", r"(_mac|_port|_pins|_transmit)\.|feed_mac|feed_port|feed_pins", (150, 150, 150)),
    ("credit engine", r"^datapath\.credit\.", (170, 60, 200)),
    ("instrument table and feed", r"^datapath\.(instruments|feed)\.", (120, 80, 40)),
    ("journal", r"journal", (250, 120, 200)),
    ("bridge, registers, watchdog", r"^(host_bridge|registers|watchdog)", (30, 30, 30)),
]
OTHER = ("other", (200, 200, 200))
EMPTY = (255, 255, 255)


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            return index
    return len(UNITS)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: placement_picture.py PLACED_JSON|PLACEMENT_DUMP OUT_PNG [SCALE]")
    scale = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    # Take the bels from a written design, or from the dump of flow/placement_dump.py
    if sys.argv[1].endswith(".json"):
        design = json.load(open(sys.argv[1]))
        modules = design["modules"]
        top = next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
        if top is None:
            top = max(modules.values(), key=lambda m: len(m.get("cells", {})))
        placed = [(name, cell.get("attributes", {}).get("NEXTPNR_BEL")) for name, cell in top["cells"].items()]
    else:
        placed = []
        for number, line in enumerate(open(sys.argv[1]).read().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit("placement_picture: %s line %d cannot be read" % (sys.argv[1], number))
            placed.append((fields[0], fields[1]))

    # Count the cells of each unit in each tile
    tiles = {}
    totals = [0] * (len(UNITS) + 1)
    unplaced = 0
    for name, bel in placed:
        if not bel:
            unplaced += 1
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit("placement_picture: cannot read the location %r of %s" % (bel, name))
        unit = unit_of(name)
        totals[unit] += 1
        key = (int(match.group(1)), int(match.group(2)))
        counts = tiles.setdefault(key, [0] * (len(UNITS) + 1))
        counts[unit] += 1
    if not tiles:
        sys.exit("placement_picture: no placed cell in %s" % sys.argv[1])

    # Draw one square per tile with a one-pixel gap
    width = (max(x for x, _ in tiles) + 1) * scale
    height = (max(y for _, y in tiles) + 1) * scale
    pixels = [[EMPTY] * width for _ in range(height)]
    colours = [colour for _, _, colour in UNITS] + [OTHER[1]]
    for (x, y), counts in tiles.items():
        colour = colours[max(range(len(counts)), key=lambda k: counts[k])]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[y * scale + dy][x * scale + dx] = colour
    write_png(sys.argv[2], width, height, pixels)

    # Print the key
    print("placement picture %s, %d x %d pixels, %d tiles used, %d cells without a location"
          % (sys.argv[2], width, height, len(tiles), unplaced))
    names = [label for label, _, _ in UNITS] + [OTHER[0]]
    for label, colour, total in zip(names, colours, totals):
        print("  %-28s #%02x%02x%02x  %7d cells" % (label, colour[0], colour[1], colour[2], total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
