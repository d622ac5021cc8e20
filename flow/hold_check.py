# Hold check after routing, run inside nextpnr with --post-route
#
# nextpnr prints no hold figures, so this script bounds hold slack on every
# direct connection from a register output to a register input of the same
# clock: the driver's smallest clock-to-output delay plus the routed delay,
# less the largest hold time of the sink's cell type, from the Trellis timing
# database for speed grade 8. A path through logic adds at least one LUT delay
# (153 ps) and is not listed. The bound takes no clock skew into account,
# which nextpnr's own hold analysis does, though it prints only violations.
# The worst slack per clock goes to HOLD_REPORT.
import json
import os

DATABASE = os.environ.get("TRELLIS_TIMING", "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
REPORT = os.environ.get("HOLD_REPORT", "hold.txt")

# Read clock-to-output and hold times per cell type
timing = json.load(open(DATABASE))


def largest_hold(prefix):
    values = [entry["hold"][2] for key, entries in timing.items() if key.startswith(prefix)
              for entry in entries if entry.get("type") == "SetupHold"]
    if not values:
        raise SystemExit("hold_check: no hold times for %s in %s" % (prefix, DATABASE))
    return max(values)


def smallest_clock_to_out(prefix, clock_pins):
    values = [entry["rising"][0] for key, entries in timing.items() if key.startswith(prefix)
              for entry in entries if entry.get("type") == "IOPath" and entry.get("from_pin") in clock_pins]
    if not values:
        raise SystemExit("hold_check: no clock-to-output delay for %s in %s" % (prefix, DATABASE))
    return min(values)


HOLD = {"TRELLIS_FF": largest_hold("SLOGICB"), "DP16KD": largest_hold("DP16KD"),
        "TRELLIS_RAMW": largest_hold("SDPRAME"), "MULT18X18D": largest_hold("MULT18X18D")}
CLOCK_TO_OUT = {"TRELLIS_FF": smallest_clock_to_out("SLOGICB", ("CLK",)),
                "DP16KD": smallest_clock_to_out("DP16KD", ("CLKA", "CLKB"))}
CLOCK_PORTS = {"TRELLIS_FF": ("CLK",), "DP16KD": ("CLKA", "CLKB"), "TRELLIS_RAMW": ("WCK",),
               "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3")}
DATA_OUTPUT_PREFIX = {"TRELLIS_FF": "Q", "DP16KD": "DO"}


def clock_of(cell):
    for name in CLOCK_PORTS.get(cell.type, ()):
        if name in cell.ports and cell.ports[name].net is not None:
            return cell.ports[name].net.name
    return None


# Walk every register-to-register connection
worst = {}
count = 0
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.type not in CLOCK_TO_OUT:
        continue
    if not driver.port.startswith(DATA_OUTPUT_PREFIX[driver.cell.type]):
        continue
    launch = clock_of(driver.cell)
    for user in net.users:
        if user.cell is None or user.cell.type not in HOLD:
            continue
        if user.port in CLOCK_PORTS.get(user.cell.type, ()):
            continue
        capture = clock_of(user.cell)
        if launch is None or capture != launch:
            continue
        slack = CLOCK_TO_OUT[driver.cell.type] + ctx.getNetinfoRouteDelay(net, user) - HOLD[user.cell.type]
        count += 1
        if launch not in worst or slack < worst[launch][0]:
            worst[launch] = (slack, "%s.%s -> %s.%s" % (driver.cell.name, driver.port, user.cell.name, user.port))

with open(REPORT, "w") as out:
    out.write("hold: %d register-to-register connections\n" % count)
    for clock in sorted(worst):
        slack, path = worst[clock]
        out.write("hold: clock %s worst slack %.3f ns %s (%s)\n"
                  % (clock, slack / 1000.0, "MET" if slack >= 0 else "VIOLATED", path))
print(open(REPORT).read())
