# Clock crossing check on the routed design
#
# The same file runs twice: inside nextpnr (--post-route) it writes a dump of
# the routed crossings to CROSSING_DUMP, and from the shell it checks a dump
# against the tables of doc/clocks_resets.rst.
import fnmatch
import json
import os
import re
import sys

DATABASE = os.environ.get("TRELLIS_TIMING", "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
DOCUMENT = "doc/clocks_resets.rst"
RGMII_SOURCE = "rtl/mac/rgmii_rx.v"

# RGMII receive timing: the PHY's receive internal delay on, see the document
SETUP_AT_PINS = 1000
HOLD_AT_PINS = 1000
DELAY_STEP = 25
DELAY_STEPS_MAX = 127


def timing_database():
    timing = json.load(open(DATABASE))

    def largest(prefix, wanted):
        values = [wanted(entry) for key, entries in timing.items() if key.startswith(prefix)
                  for entry in entries]
        values = [value for value in values if value is not None]
        if not values:
            raise SystemExit("crossing_check: nothing for %s in %s" % (prefix, DATABASE))
        return max(values)

    def clock_to_out(clock_pins):
        return lambda entry: entry["rising"][2] if entry.get("type") == "IOPath" and entry.get("from_pin") in clock_pins else None

    def setup(entry):
        return entry["setup"][2] if entry.get("type") == "SetupHold" else None

    def hold(entry):
        return entry["hold"][2] if entry.get("type") == "SetupHold" else None

    def through(entry):
        if entry.get("type") != "IOPath" or entry.get("from_pin") in ("CLK", "WCK"):
            return None
        return entry["rising"][2]

    return {
        "ff_clock_to_out": largest("SLOGICB", clock_to_out(("CLK",))),
        "ff_setup": largest("SLOGICB", setup),
        "ff_aperture": max(entry["setup"][2] + entry["hold"][2] for entry in timing["SLOGICB"]
                           if entry.get("type") == "SetupHold" and entry.get("pin") in ("M0", "M1", "DI0", "DI1")),
        "ram_clock_to_out": largest("SDPRAME", clock_to_out(("WCK",))),
        "ram_setup": largest("SDPRAME", setup),
        "ebr_clock_to_out": largest("DP16KD", clock_to_out(("CLKA", "CLKB"))),
        "ebr_setup": largest("DP16KD", setup),
        "io_clock_to_out": largest("IOLOGIC:MODE=IREG", clock_to_out(("CLK",))),
        "io_setup": largest("IOLOGIC:MODE=IREG", setup),
        "comb": max(largest("SLOGICB", through), largest("SCCU2C", through)),
        "iddr_setup": largest("IOLOGIC:MODE=IDDRX1F", setup),
        "iddr_hold": largest("IOLOGIC:MODE=IDDRX1F", hold),
    }


# ---------------------------------------------------------------- nextpnr side

def cell_clock(cell, port="CLK"):
    if port in cell.ports and cell.ports[port].net is not None:
        return cell.ports[port].net.name
    return None


def is_ram(cell):
    return cell.type == "TRELLIS_COMB" and "WCK" in cell.ports and cell.ports["WCK"].net is not None


def sequential_output(cell, port):
    """Launch clock and kind of a cell output, or None for a combinational output."""
    if cell.type == "TRELLIS_FF":
        return cell_clock(cell), "ff"
    if is_ram(cell) and port.startswith("F"):
        return cell_clock(cell, "WCK"), "ram"
    if cell.type == "DP16KD":
        return cell_clock(cell, ebr_side(cell, port, reading=True)), "ebr"
    if cell.type in ("IOLOGIC", "SIOLOGIC"):
        return cell_clock(cell), "io"
    if cell.type == "EHXPLLL" and port == "LOCK":
        return "<pll lock>", "pll"
    return None


def capture_clock(cell, port):
    """Capture clock and kind of a cell input, or None for a combinational input."""
    if cell.type == "TRELLIS_FF":
        return (cell_clock(cell), "ff") if port != "CLK" else None
    if cell.type == "TRELLIS_RAMW":
        return (ram_write_clock(cell), "ram") if port != "WCK" else None
    if cell.type == "DP16KD":
        if port.startswith("CLK"):
            return None
        return cell_clock(cell, ebr_side(cell, port, reading=False)), "ebr"
    if cell.type in ("IOLOGIC", "SIOLOGIC") and port not in ("CLK", "ECLK", "DI", "PADDI"):
        return cell_clock(cell), "io"
    return None


def ram_write_clock(cell):
    """A LUT RAM write port carries no clock of its own after packing. Its
    clock is the one of the RAM cells that its outputs feed."""
    for port in ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3"):
        if port in cell.ports and cell.ports[port].net is not None:
            for user in cell.ports[port].net.users:
                if user.cell is not None and is_ram(user.cell):
                    return cell_clock(user.cell, "WCK")
    return cell_clock(cell, "WCK")


def number(value):
    if value is None:
        return None
    return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value, 0)


def ebr_side(cell, port, reading):
    """Clock of a block RAM pin. A 36-bit simple dual port writes DIA and DIB
    on port A and reads DOA and DOB on port B."""
    simple = number(parameter(cell, "DATA_WIDTH_A")) == 36
    if simple and port.startswith("DO"):
        return "CLKB"
    if simple and port.startswith("DI"):
        return "CLKA"
    match = re.match(r"^(?:DO|DI|AD|CE|OCE|WE|CS|RST)([AB])", port)
    return "CLK" + (match.group(1) if match else "A")


def register_name(cell):
    """Name a register by its output net, which keeps the RTL name."""
    if cell.type == "TRELLIS_FF" and "Q" in cell.ports and cell.ports["Q"].net is not None:
        return cell.ports["Q"].net.name
    return cell.name


def dump(path):
    timing = timing_database()
    launch_delay = {"ff": timing["ff_clock_to_out"], "ram": timing["ram_clock_to_out"],
                    "ebr": timing["ebr_clock_to_out"], "io": timing["io_clock_to_out"], "pll": 0}
    capture_setup = {"ff": timing["ff_setup"], "ram": timing["ram_setup"], "ebr": timing["ebr_setup"],
                     "io": timing["io_setup"]}

    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    nets = {}
    for name, net in ctx.nets:
        nets[name] = net

    # Collect the launch clocks that reach each net
    cone = {}

    def clocks_of(net_name, depth=0):
        if net_name in cone:
            return cone[net_name]
        cone[net_name] = set()
        net = nets[net_name]
        driver = net.driver
        result = set()
        if driver.cell is not None:
            launched = sequential_output(driver.cell, driver.port)
            if launched is not None:
                if launched[0] is not None:
                    result.add(launched[0])
                if is_ram(driver.cell):
                    result |= comb_inputs_clocks(driver.cell, depth)
            elif driver.cell.type == "TRELLIS_COMB":
                result |= comb_inputs_clocks(driver.cell, depth)
        cone[net_name] = result
        return result

    def comb_inputs(cell):
        names = []
        for port in ("A", "B", "C", "D", "FCI", "M", "FXA", "FXB", "SEL", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "M0", "M1"):
            if port in cell.ports and cell.ports[port].net is not None:
                names.append((port, cell.ports[port].net.name))
        return names

    def comb_inputs_clocks(cell, depth):
        result = set()
        if depth > 200:
            return result
        for port, net_name in comb_inputs(cell):
            result |= clocks_of(net_name, depth + 1)
        return result

    sys.setrecursionlimit(100000)

    # Latest arrival of each launch register of one clock at a net
    arrival_memo = {}

    def arrivals(net_name, clock):
        key = (net_name, clock)
        if key in arrival_memo:
            return arrival_memo[key]
        arrival_memo[key] = {}
        net = nets[net_name]
        driver = net.driver
        result = {}
        if driver.cell is not None:
            launched = sequential_output(driver.cell, driver.port)
            if launched is not None and launched[0] != clock and is_ram(driver.cell):
                launched = None
            if launched is not None and launched[0] == clock:
                clock_arrival = 0
                clock_net = cell_clock(driver.cell, "WCK" if launched[1] == "ram" else "CLK")
                if clock_net in nets:
                    for user in nets[clock_net].users:
                        if user.cell is not None and user.cell.name == driver.cell.name:
                            clock_arrival = ctx.getNetinfoRouteDelay(nets[clock_net], user)
                result[register_name(driver.cell)] = (clock_arrival + launch_delay[launched[1]], launched[1], 0)
            elif driver.cell.type == "TRELLIS_COMB":
                for port, source in comb_inputs(driver.cell):
                    if clock not in clocks_of(source):
                        continue
                    source_net = nets[source]
                    hop = 0
                    for user in source_net.users:
                        if user.cell is not None and user.cell.name == driver.cell.name and user.port == port:
                            hop = ctx.getNetinfoRouteDelay(source_net, user)
                    for launch, (time, kind, levels) in arrivals(source, clock).items():
                        value = time + hop + timing["comb"]
                        if launch not in result or value > result[launch][0]:
                            result[launch] = (value, kind, levels + 1)
        arrival_memo[key] = result
        return result

    # Find every sink whose cone holds another clock
    arcs = []
    for name, cell in cells.items():
        for port_name in list_ports(cell):
            port = cell.ports[port_name]
            if port.net is None or port.net.name not in nets:
                continue
            captured = capture_clock(cell, port_name)
            if captured is None or captured[0] is None:
                continue
            capture, kind = captured
            foreign = clocks_of(port.net.name) - {capture}
            for clock in sorted(foreign):
                hop = 0
                for user in port.net.users:
                    if user.cell is not None and user.cell.name == name and user.port == port_name:
                        hop = ctx.getNetinfoRouteDelay(port.net, user)
                clock_arrival = 0
                clock_net = cell_clock(cell, "WCK" if kind == "ram" else "CLK")
                if clock_net in nets:
                    for user in nets[clock_net].users:
                        if user.cell is not None and user.cell.name == name:
                            clock_arrival = ctx.getNetinfoRouteDelay(nets[clock_net], user)
                for launch, (time, launch_kind, levels) in arrivals(port.net.name, clock).items():
                    arcs.append({
                        "launch": launch, "launch_clock": clock, "launch_kind": launch_kind,
                        "capture": register_name(cell), "capture_port": port_name, "capture_clock": capture,
                        "delay_ps": time + hop + capture_setup[kind] - clock_arrival, "logic_levels": levels,
                    })

    # Measure each receive clock from its pin to its input registers
    receive = []
    for name, cell in cells.items():
        if cell.type not in ("IOLOGIC", "SIOLOGIC") or not is_ddr_input(cell):
            continue
        clock_net = cell_clock(cell)
        data_pin = None
        for port_name in ("PADDI", "DI"):
            if port_name in cell.ports and cell.ports[port_name].net is not None:
                data_pin = cell.ports[port_name].net
        receive.append({
            "register": name, "clock": clock_net,
            "clock_path_ps": clock_path(nets, cells, clock_net, name),
            "data_net": data_pin.name if data_pin is not None else None,
            "delay_steps": delay_steps(cell),
        })

    # Measure the clock of every other I/O register
    io_registers = []
    for name, cell in cells.items():
        if cell.type not in ("IOLOGIC", "SIOLOGIC") or is_ddr_input(cell):
            continue
        clock_net = cell_clock(cell)
        io_registers.append({"register": name, "mode": parameter(cell, "MODE"), "clock": clock_net,
                             "clock_path_ps": clock_path(nets, cells, clock_net, name)})

    with open(path, "w") as out:
        json.dump({"timing": timing, "arcs": arcs, "receive": receive, "io_registers": io_registers},
                  out, indent=1, sort_keys=True)
    print("crossing_check: %d cross-domain connections and %d receive registers written to %s"
          % (len(arcs), len(receive), path))


def parameter(cell, name):
    if name not in cell.params:
        return None
    return str(cell.params[name])


def is_ddr_input(cell):
    return (parameter(cell, "MODE") or "").startswith("IDDRX1") and "RXDATA0" in cell.ports \
        and cell.ports["RXDATA0"].net is not None


def delay_steps(cell):
    for name in ("DELAY.DEL_VALUE", "DEL_VALUE"):
        value = parameter(cell, name)
        if value is not None:
            return int(value, 2) if re.fullmatch(r"[01]{7,}", value) else int(value, 0)
    return None


def list_ports(cell):
    names = []
    for port in ("DI", "M", "CE", "LSR", "WRE", "TXDATA0", "TXDATA1", "TSDATA0",
                 "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "WAD0", "WAD1", "WAD2", "WAD3", "WD0", "WD1", "WD2", "WD3"):
        if port in cell.ports:
            names.append(port)
    if cell.type == "DP16KD":
        for port in ["DIA%d" % i for i in range(18)] + ["DIB%d" % i for i in range(18)] + \
                    ["ADA%d" % i for i in range(14)] + ["ADB%d" % i for i in range(14)] + \
                    ["CEA", "CEB", "OCEA", "OCEB", "WEA", "WEB", "CSA0", "CSA1", "CSA2", "CSB0", "CSB1", "CSB2", "RSTA", "RSTB"]:
            if port in cell.ports:
                names.append(port)
    return names


def route_back(net, sink_wire):
    """Sum the pip delays from a sink wire back to the net's source."""
    table = {}
    for wire, entry in net.wires:
        if entry.pip is not None:
            table[ctx.getPipDstWire(entry.pip)] = entry.pip
    total = 0
    wire = sink_wire
    for _ in range(1000):
        pip = table.get(wire)
        if pip is None:
            break
        total += ctx.getPipDelay(pip).maxDelay()
        wire = ctx.getPipSrcWire(pip)
    return total


def clock_path(nets, cells, clock_net, register):
    """Pin-to-register delay of a clock: routed pips through the buffer, and the buffer's input net."""
    total = 0
    net = nets.get(clock_net)
    for _ in range(4):
        if net is None:
            return None
        sink = None
        for user in net.users:
            if user.cell is not None and user.cell.name == register:
                sink = user
        if sink is None:
            return None
        total += max(ctx.getNetinfoRouteDelay(net, sink), route_back(net, ctx.getBelPinWire(sink.cell.bel, sink.port)))
        driver = net.driver.cell
        if driver is None or driver.type == "TRELLIS_IO":
            return total
        if driver.type == "DCCA":
            register = driver.name
            net = driver.ports["CLKI"].net
            continue
        if driver.type == "EHXPLLL":
            register = driver.name
            net = driver.ports["CLKI"].net
            continue
        return None
    return None


# ---------------------------------------------------------------- shell side

def rst_tables(path):
    """Every simple table of the document, as lists of rows of cells."""
    lines = open(path).read().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if re.match(r"^=+( +=+)+ *$", lines[index]):
            border = lines[index]
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
            rows = []
            index += 1
            while index < len(lines) and lines[index] != border:
                rows.append(lines[index])
                index += 1
            index += 1
            body = []
            while index < len(lines) and lines[index] != border:
                body.append(lines[index])
                index += 1
            index += 1
            cells = []
            for line in rows + body:
                cut = []
                for number, (start, end) in enumerate(spans):
                    stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                    cut.append(line[start:stop].strip())
                cells.append(cut)
            tables.append(cells)
        else:
            index += 1
    return tables


def plain(text):
    return text.replace("``", "")


def crossing_tables(path):
    """The crossing list, the register table and the clock periods of the document."""
    crossings = None
    registers = None
    periods = {}
    for table in rst_tables(path):
        header = table[0]
        if header[:3] == ["Crossing", "From", "To"]:
            crossings = {row[0]: row for row in table[1:]}
        elif header[:4] == ["Crossing", "Kind", "Launch register", "Capture register"]:
            registers = table[1:]
        elif header[:3] == ["Clock", "Net", "Frequency"]:
            for row in table[1:]:
                match = re.match(r"([\d.]+) MHz", row[2])
                if match:
                    net = re.escape(plain(row[1])).replace(r"\[i\]", r"\[\d+\]")
                    periods[net] = 1e6 / float(match.group(1))
    missing = [name for name, value in (("crossing list", crossings), ("register table", registers)) if value is None]
    if missing or not periods:
        raise SystemExit("crossing_check: FAIL, %s lacks its %s" % (path, ", ".join(missing or ["clock table"])))
    return crossings, registers, periods


def period_of(clock, periods):
    name = clock.split(".")[-1] if clock.startswith("Clocks.") else clock
    for pattern, period in periods.items():
        if re.fullmatch(pattern, name):
            return period
    return None


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


KINDS = ("gray", "bus", "bit", "memory", "reset", "phase")


def row_bound(row, failures):
    """The Bound column of a register row in ps: required for a phase row, empty otherwise."""
    text = plain(row[4]) if len(row) > 4 else ""
    if row[1] not in KINDS:
        failures.append("%s: unknown kind %s" % (row[0], row[1]))
        return None
    if row[1] != "phase":
        if text:
            failures.append("%s: a bound is given for a %s row, only a phase row takes one" % (row[0], row[1]))
        return None
    match = re.fullmatch(r"([\d.]+) ns", text)
    if match is None:
        failures.append("%s: phase row without a bound in ns (%r)" % (row[0], text))
        return None
    return float(match.group(1)) * 1000


def evaluate(dump_path, document, without, write_delays):
    data = json.load(open(dump_path))
    crossings, registers, periods = crossing_tables(document)
    failures = []
    notes = []

    # Every listed crossing needs its registers and every register row its crossing
    for row in registers:
        if row[0] not in crossings:
            failures.append("register row for '%s', which the crossing list does not name" % row[0])
    for name in crossings:
        if not any(row[0] == name for row in registers):
            failures.append("crossing '%s' has no row in the register table" % name)

    # Give each cross-domain connection its row
    matched = {index: [] for index in range(len(registers))}
    unlisted = {}
    for arc in data["arcs"]:
        hit = None
        for index, row in enumerate(registers):
            port = None
            capture = plain(row[3])
            if "/" in capture:
                capture, port = capture.split("/")
            if fnmatch.fnmatchcase(base(arc["launch"]), plain(row[2])) and \
                    fnmatch.fnmatchcase(base(arc["capture"]), capture) and \
                    (port is None or arc["capture_port"] == port):
                hit = index
                break
        if hit is None:
            key = (base(arc["launch"]), base(arc["capture"]), arc["launch_clock"], arc["capture_clock"])
            unlisted.setdefault(key, []).append(arc)
        else:
            matched[hit].append(arc)
    for (launch, capture, source, destination), arcs in sorted(unlisted.items()):
        failures.append("unlisted crossing %s (%s) -> %s (%s), %d bits" % (launch, source, capture, destination, len(arcs)))

    # Bound each row, one group per launch and capture register
    print("crossing_check: %d cross-domain connections in %s" % (len(data["arcs"]), dump_path))
    print("%-28s %-6s %-62s %5s %9s %8s %8s  %s" % ("Crossing", "Kind", "Capture register", "Bits", "Bound ns",
                                                   "Delay ns", "Skew ns", "Result"))
    for index, row in enumerate(registers):
        name, kind = row[0], row[1]
        fixed_bound = row_bound(row, failures)
        arcs = matched[index]
        if not arcs:
            if name in without:
                notes.append("%s: %s not built in this design" % (name, plain(row[3])))
            else:
                failures.append("%s: no connection to %s in the routed design" % (name, plain(row[3])))
            continue
        groups = {}
        for arc in arcs:
            key = (re.sub(r"\[\d+\]$", "", arc["capture"]), arc["launch_clock"], arc["capture_clock"])
            groups.setdefault(key, []).append(arc)
        for (capture, source, destination), group in sorted(groups.items()):
            launch = "%d launch registers" % len({arc["launch"] for arc in group})
            delays = [arc["delay_ps"] for arc in group]
            skew = max(delays) - min(delays)
            source_period = period_of(source, periods) if not source.startswith("<") else None
            destination_period = period_of(destination, periods)
            if destination_period is None:
                failures.append("%s: clock %s has no frequency in the document" % (name, destination))
                continue
            bound = min(p for p in (source_period, destination_period) if p is not None)
            if kind == "memory":
                bound = 2 * destination_period
            if kind == "phase":
                if fixed_bound is None:
                    continue
                bound = fixed_bound
            if kind == "reset":
                result = "reported"
            elif source_period is None and not source.startswith("<"):
                failures.append("%s: clock %s has no frequency in the document" % (name, source))
                result = "FAIL"
            else:
                over = max(delays) > bound or (kind in ("gray", "bus") and skew > bound)
                result = "FAIL" if over else "met"
                if over:
                    failures.append("%s: %s -> %s takes %.3f ns (skew %.3f ns) against %.3f ns"
                                    % (name, launch, capture, max(delays) / 1000, skew / 1000, bound / 1000))
            print("%-28s %-6s %-62s %5d %9.3f %8.3f %8.3f  %s" % (name[:28], kind, capture[-62:], len(group),
                                                               bound / 1000, max(delays) / 1000, skew / 1000, result))

    # Anchor of the fixed latency
    sof = [arc for arc in data["arcs"] if arc["launch"].endswith("sof_toggle") and arc["capture"].endswith("sof_sync.stage[0]")]
    if sof:
        latest = max(arc["delay_ps"] for arc in sof)
        earliest = min(arc["delay_ps"] for arc in sof)
        print("sof: %d toggles, routed delay %.3f to %.3f ns, spread %.3f ns" % (len(sof), earliest / 1000, latest / 1000,
                                                                           (latest - earliest) / 1000))
        aperture = data["timing"].get("ff_aperture")
        if aperture is None:
            failures.append("sof: the dump has no aperture of the first synchronizer stage")
        else:
            print("sof: aperture of the first stage %.3f ns, with the spread %.3f ns, against the 1.0 ns of the latency budget"
                  % (aperture / 1000, (aperture + latest - earliest) / 1000))
    else:
        notes.append("sof: no start-of-frame toggle in this design, anchor not measured")

    # Receive clock insertion and the DELAYG step that centres the data
    receive_delays(data, failures, notes, write_delays)

    # Clock insertion of the other I/O registers, for the interface budgets
    clocks = {}
    for entry in data.get("io_registers", []):
        if entry["clock"] is None:
            continue
        clocks.setdefault((entry["clock"], entry["mode"]), []).append(entry["clock_path_ps"])
    for (clock, mode), paths in sorted(clocks.items()):
        known = [path for path in paths if path is not None]
        if len(known) != len(paths):
            notes.append("io: %d %s registers on %s without a traced clock path" % (len(paths) - len(known), mode, clock))
        if known:
            print("io: %-12s %-8s %3d registers, clock insertion %.3f to %.3f ns"
                  % (clock, mode, len(paths), min(known) / 1000, max(known) / 1000))

    for note in notes:
        print("crossing_check: NOT CHECKED, " + note)
    for failure in failures:
        print("crossing_check: FAIL, " + failure)
    if failures:
        print("crossing_check: FAIL, %d findings" % len(failures))
        return 1
    bounded = sum(1 for index in matched if matched[index])
    print("crossing_check: PASS, %d register rows bounded, %d not built" % (bounded, len(without_rows(registers, without))))
    return 0


def without_rows(registers, without):
    return [row for row in registers if row[0] in without]


def port_number(register):
    """Port of an input register, from the pin that nextpnr names it after."""
    match = re.match(r"(client|venue)_(rxd|rx_ctl)\[(\d+)\]", register)
    if match:
        lane = int(match.group(3)) // (4 if match.group(2) == "rxd" else 1)
        return lane + (4 if match.group(1) == "venue" else 0)
    if register.startswith("feed_rx"):
        return 8
    return None


def receive_delays(data, failures, notes, write_delays):
    timing = data["timing"]
    ports = {}
    for entry in data["receive"]:
        number = port_number(entry["register"])
        if number is None:
            continue
        if entry["clock_path_ps"] is None:
            failures.append("rgmii: no routed clock path to %s" % entry["register"])
            continue
        ports.setdefault(number, []).append(entry)
    if not ports:
        notes.append("rgmii: no receive port in this design, insertion delays not measured")
        return
    print("%-5s %-22s %13s %7s %7s %10s %10s" % ("Port", "Clock", "Insertion ns", "Steps", "Set", "Setup ns", "Hold ns"))
    table = {}
    for number in sorted(ports):
        entries = ports[number]
        insertion = max(entry["clock_path_ps"] for entry in entries)
        earliest = min(entry["clock_path_ps"] for entry in entries)
        steps = min(DELAY_STEPS_MAX, max(0, int(round(insertion / DELAY_STEP))))
        table[number] = steps
        built = [entry["delay_steps"] for entry in entries if entry["delay_steps"] is not None]
        used = max(built) if built else 0
        offset_late = insertion - used * DELAY_STEP
        offset_early = earliest - used * DELAY_STEP
        setup = SETUP_AT_PINS - timing["iddr_setup"] + min(offset_early, offset_late)
        hold = HOLD_AT_PINS - timing["iddr_hold"] - max(offset_early, offset_late)
        print("%-5d %-22s %13.3f %7d %7d %10.3f %10.3f" % (number, entries[0]["clock"], insertion / 1000, steps, used,
                                                           setup / 1000, hold / 1000))
        if setup < 0 or hold < 0:
            failures.append("rgmii: port %d with %d steps leaves %.3f ns setup and %.3f ns hold" % (number, used, setup / 1000, hold / 1000))
    if write_delays:
        write_table(write_delays, table)


def write_table(path, table):
    text = open(path).read()
    lines = ["            case (port)"]
    for number in sorted(table):
        lines.append("                %d: receive_delay_steps = %d;" % (number, table[number]))
    lines.append("                default: receive_delay_steps = 0;")
    lines.append("            endcase")
    block = re.search(r"( *)// BEGIN receive delay table\n(.*?)\n *// END receive delay table", text, re.S)
    if block is None:
        raise SystemExit("crossing_check: FAIL, %s has no receive delay table" % path)
    body = re.sub(r" *case \(port\).*?endcase", "\n".join(lines), block.group(2), flags=re.S)
    text = text[:block.start(2)] + body + text[block.end(2):]
    open(path, "w").write(text)
    print("crossing_check: wrote %d ports to %s" % (len(table), path))


def main(arguments):
    dump_path = None
    document = DOCUMENT
    without = []
    write_delays = None
    while arguments:
        option = arguments.pop(0)
        if option == "--dump":
            dump_path = arguments.pop(0)
        elif option == "--document":
            document = arguments.pop(0)
        elif option == "--not-built":
            without.append(arguments.pop(0))
        elif option == "--write-delays":
            write_delays = arguments.pop(0) if arguments and not arguments[0].startswith("--") else RGMII_SOURCE
        else:
            raise SystemExit("crossing_check: FAIL, unknown option %s" % option)
    if dump_path is None or not os.path.exists(dump_path):
        raise SystemExit("crossing_check: FAIL, no dump %s (run nextpnr with --post-route flow/crossing_check.py)" % dump_path)
    return evaluate(dump_path, document, without, write_delays)


if "ctx" in globals():
    dump(os.environ.get("CROSSING_DUMP", "crossings.json"))
elif __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
