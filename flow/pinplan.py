#!/usr/bin/env python3
# Pin and bank plan
import argparse
import json
import re
import sys
from collections import Counter, defaultdict, OrderedDict

PACKAGE = "CABGA756"
IO_TYPES = {"2.5": "LVCMOS25", "3.3": "LVCMOS33"}
CONFIG_BANK = 8

errors = []


def error(message):
    errors.append(message)


def read_interface_ports(path):
    """Top-level port table of the interface document: name -> (width, direction, banks)."""
    lines = open(path).read().splitlines()
    start = lines.index("Top-level ports")
    rulers = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])]
    if len(rulers) < 3:
        sys.exit("pinplan: no port table under 'Top-level ports' in %s" % path)
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rulers[0]])]

    def cell(line, k):
        begin = columns[k][0]
        end = columns[k + 1][0] if k + 1 < len(columns) else len(line)
        return line[begin:end].strip()

    ports = OrderedDict()
    for line in lines[rulers[1] + 1:rulers[2]]:
        if not line.strip():
            continue
        name, width, direction, banks = (cell(line, k) for k in range(4))
        if not re.fullmatch(r"[a-z0-9_]+", name) or not width.isdigit():
            sys.exit("pinplan: unparsed port row: %r" % line)
        bank_set = {int(b) for b in banks.replace(",", " ").split()}
        ports[name] = (int(width), direction, bank_set)
    if not ports:
        sys.exit("pinplan: empty port table in %s" % path)
    return ports


def read_assignments(path):
    banks, rows = {}, []
    section = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        # A comment names the section of the rows below it, except the
        # title line and the column headings
        if line.startswith("#"):
            text = line[1:].strip()
            if text and number > 1 and text.split()[0] not in ("port", "bank"):
                section = text
            continue
        fields = line.split()
        if fields[0] == "bank" and len(fields) == 3:
            banks[int(fields[1])] = fields[2]
        elif len(fields) == 3:
            rows.append((fields[0], fields[1], None if fields[2] == "-" else fields[2], section, number))
        else:
            sys.exit("pinplan: %s:%d: unparsed line %r" % (path, number, line))
    return banks, rows


def read_clocks(path):
    clocks = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) < 3 or fields[0] not in ("port", "net"):
            sys.exit("pinplan: %s:%d: unparsed clock line %r" % (path, number, raw.rstrip()))
        clocks.append((fields[0], fields[1], float(fields[2]), fields[3] if len(fields) > 3 else ""))
    return clocks


def read_device(path):
    database = json.load(open(path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for pin, location in database["packages"][PACKAGE].items():
        meta = metadata[(location["row"], location["col"], location["pio"])]
        sites[pin] = {
            "bank": meta["bank"],
            "function": meta.get("function", ""),
            "group": meta.get("dqs", "").replace("DQSN", "DQ").replace("DQS", "DQ"),
            "position": (location["row"], location["col"], location["pio"]),
        }
    return sites


def split_bit(name):
    match = re.fullmatch(r"([a-z0-9_]+)(?:\[(\d+)\])?", name)
    if not match:
        return None, None
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def check(ports, banks, rows, sites):
    seen_sites = Counter(site for _, site, _, _, _ in rows)
    for site, count in seen_sites.items():
        if count > 1:
            error("site %s is assigned %d times" % (site, count))

    assigned = defaultdict(set)
    for name, site, function, _, number in rows:
        base, bit = split_bit(name)
        if base not in ports:
            error("line %d: %s is not a top-level port of the interface document" % (number, name))
            continue
        width = ports[base][0]
        if (width == 1) != (bit is None) and not (width == 1 and bit == 0):
            error("line %d: %s does not match the width %d of %s" % (number, name, width, base))
            continue
        index = 0 if bit is None else bit
        if index >= width:
            error("line %d: bit %d is outside %s[%d:0]" % (number, index, base, width - 1))
            continue
        if index in assigned[base]:
            error("line %d: %s is assigned twice" % (number, name))
        assigned[base].add(index)

        if site not in sites:
            error("line %d: site %s does not exist in %s" % (number, site, PACKAGE))
            continue
        info = sites[site]
        if info["bank"] == CONFIG_BANK:
            error("line %d: site %s is in the configuration bank" % (number, site))
        if info["bank"] not in ports[base][2]:
            error("line %d: %s on %s is in bank %d, the interface allows %s"
                  % (number, name, site, info["bank"], sorted(ports[base][2])))
        if info["bank"] not in banks:
            error("line %d: bank %d of %s has no VCCIO" % (number, info["bank"], site))
        elif banks[info["bank"]] not in IO_TYPES:
            error("bank %d: VCCIO %s has no I/O standard" % (info["bank"], banks[info["bank"]]))
        if function and info["function"] != function:
            error("line %d: %s needs %s, site %s is %r" % (number, name, function, site, info["function"]))

    for base, (width, _, _) in ports.items():
        missing = sorted(set(range(width)) - assigned[base])
        if missing:
            error("%s has no site for bits %s" % (base, missing))


def check_rgmii_groups(rows, sites):
    """The receive pins of a port share its clock's DQ group, the transmit pins share one group."""
    groups = defaultdict(lambda: defaultdict(set))
    for name, site, _, _, _ in rows:
        base, bit = split_bit(name)
        if site not in sites:
            continue
        match = re.fullmatch(r"(client|venue|feed)_(rxc|rx_ctl|rxd|txc|tx_ctl|txd)", base or "")
        if not match:
            continue
        side, signal = match.groups()
        index = bit or 0
        lane = index // 4 if signal in ("rxd", "txd") else index
        direction = "receive" if signal.startswith("rx") else "transmit"
        groups[(side, lane)][direction].add(sites[site]["group"])
    for (side, lane), directions in sorted(groups.items()):
        for direction, group_set in directions.items():
            if len(group_set) != 1:
                error("%s lane %d %s pins span DQ groups %s" % (side, lane, direction, sorted(group_set)))
    return groups


def lpf_text(banks, rows, sites, clocks, sources):
    out = ["# Generated by flow/pinplan.py from %s. Do not edit." % ", ".join(sources), ""]
    out.append("# Clocks")
    for kind, name, mhz, source in clocks:
        out.append('FREQUENCY %s "%s" %g MHZ;' % (kind.upper(), name, mhz))
    section = None
    for name, site, _, group, _ in rows:
        if group != section:
            section = group
            out += ["", "# " + (group[0].upper() + group[1:] if group else "Ports")]
        io_type = IO_TYPES[banks[sites[site]["bank"]]]
        out.append('LOCATE COMP "%s" SITE "%s";' % (name, site))
        out.append('IOBUF PORT "%s" IO_TYPE=%s;' % (name, io_type))
    return "\n".join(out) + "\n"


def rst_table(header, body):
    widths = [max(len(str(r[k])) for r in [header] + body) for k in range(len(header))]
    ruler = " ".join("=" * w for w in widths)
    line = lambda r: " ".join(str(r[k]).ljust(widths[k]) for k in range(len(r))).rstrip()
    return [ruler, line(header), ruler] + [line(r) for r in body] + [ruler]


def pinout_text(ports, banks, rows, sites, groups, sources):
    out = ["Pinout", "======", ""]
    out.append(".. This file is generated by flow/pinplan.py from %s. Do not edit." % ", ".join(sources))
    out.append("")
    out.append("Client PHYs sit on the left edge (banks 6 and 7) and venue and feed PHYs on the right edge "
               "(banks 2 and 3), all at 2.5 V. The SDRAM and the USB FIFO bridge share the top banks 0 and 1 "
               "at 3.3 V, and the bridge's reset, wake-up and GPIO lines and the status LEDs use bank 4 on "
               "the bottom edge. Every receive clock enters on a primary clock pin, except the feed clock, "
               "which enters on the input of the lower-right PLL (PLL C). The oscillator enters on the "
               "upper-left PLL input.")
    out.append("")
    out.append("Each RGMII port keeps its receive pins in the DQ group of its receive clock and its "
               "transmit pins in one neighbouring DQ group.")
    out.append("")
    out.append("Banks")
    out.append("-----")
    out.append("")
    bank_sizes = Counter(info["bank"] for info in sites.values())
    used = Counter(sites[site]["bank"] for _, site, _, _, _ in rows)
    body = []
    for bank in sorted(banks):
        body.append((bank, banks[bank] + " V", IO_TYPES[banks[bank]], used[bank], bank_sizes[bank]))
    body.append(("Total", "", "", sum(used.values()), sum(bank_sizes[b] for b in banks)))
    out += rst_table(("Bank", "VCCIO", "I/O standard", "Pins used", "Pins"), body)
    out.append("")
    out.append("RGMII ports")
    out.append("-----------")
    out.append("")
    body = []
    clock_site = {}
    for name, site, _, _, _ in rows:
        base, bit = split_bit(name)
        if base in ("client_rxc", "venue_rxc", "feed_rxc"):
            side = base.split("_")[0]
            clock_site[(side, bit or 0)] = "%s (%s)" % (site, sites[site]["function"])
    for (side, lane), directions in sorted(groups.items()):
        body.append((side, lane if side != "feed" else "", clock_site.get((side, lane), ""),
                     " ".join(sorted(directions.get("receive", []))),
                     " ".join(sorted(directions.get("transmit", []))) or "none"))
    out += rst_table(("Side", "Lane", "Receive clock site", "Receive DQ group", "Transmit DQ group"), body)
    out.append("")
    out.append("Sites")
    out.append("-----")
    out.append("")
    body = []
    for name, site, _, _, _ in rows:
        info = sites[site]
        body.append((name, site, info["bank"], info["group"] or "", info["function"] or "",
                     IO_TYPES[banks[info["bank"]]]))
    out += rst_table(("Port", "Site", "Bank", "DQ group", "Site function", "I/O standard"), body)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check the pin assignment and write the LPF and the pinout.")
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--pins", default="constraints/pins.txt")
    parser.add_argument("--clocks", default="constraints/clocks.txt")
    parser.add_argument("--lpf", default="constraints/herringbone.lpf")
    parser.add_argument("--pinout", default="doc/pinout.rst")
    parser.add_argument("--check-only", action="store_true", help="check and write nothing")
    args = parser.parse_args()

    print("pinplan: reading %s, %s, %s" % (args.interface, args.pins, args.iodb))
    ports = read_interface_ports(args.interface)
    banks, rows = read_assignments(args.pins)
    clocks = read_clocks(args.clocks)
    sites = read_device(args.iodb)

    check(ports, banks, rows, sites)
    groups = check_rgmii_groups(rows, sites)
    for kind, name, _, _ in clocks:
        base, _ = split_bit(name)
        if kind == "port" and base not in ports:
            error("clock %s is not a top-level port" % name)

    if errors:
        for message in errors:
            print("pinplan: error: " + message)
        print("pinplan: FAIL, %d errors" % len(errors))
        return 1

    bits = sum(width for width, _, _ in ports.values())
    print("pinplan: %d ports, %d pins, every pin checked against %s" % (len(ports), bits, PACKAGE))
    if args.check_only:
        return 0
    sources = [args.pins, args.clocks]
    open(args.lpf, "w").write(lpf_text(banks, rows, sites, clocks, sources))
    open(args.pinout, "w").write(pinout_text(ports, banks, rows, sites, groups, sources))
    print("pinplan: wrote %s and %s" % (args.lpf, args.pinout))
    return 0


if __name__ == "__main__":
    sys.exit(main())
