#!/usr/bin/env python3
# Per-seed timing summary from nextpnr logs
#
#   timing_report.py [--committed SEED] [--log-name NAME] [--placed] SEED_DIR...
#
# With --placed the placer's estimate after placement is summarized instead,
# which decides nothing about sign-off.
# Each SEED_DIR holds the nextpnr log (pnr.log), rc (the nextpnr exit code)
# and globals.rc. A
# seed passes when nextpnr finished without error, every clock meets its
# constraint after routing, no hold violation is reported and the fabric
# clocks sit on global lines 0 to 7. nextpnr prints a hold count only when it
# is not zero. Every path between two clocks must also be shorter than the
# period of the faster clock, which bounds the skew of every crossing. The run passes when the committed seed and at least one other
# seed pass.
import argparse
import os
import re
import sys


def read_seed(folder, log_name):
    log_path = os.path.join(folder, log_name)
    result = {"folder": folder, "clocks": {}, "hold": None, "hold_slack": {}, "crossings": [], "problems": []}
    if not os.path.isfile(log_path):
        result["problems"].append("no log")
        return result
    lines = open(log_path, errors="replace").read().splitlines()
    routed = max([k for k, line in enumerate(lines) if "Routing globals..." in line] or [-1])
    if routed < 0:
        result["problems"].append("not routed")
        return result
    after = lines[routed:]
    for line in after:
        match = re.search(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
        if match:
            result["clocks"][match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
        match = re.search(r"(\d+) Hold/min time violations", line)
        if match:
            result["hold"] = int(match.group(1))
        match = re.search(r"Max delay (.+?)\s*->\s*(.+?)\s*: ([0-9.]+) ns", line)
        if match:
            result["crossings"].append((match.group(1).strip(), match.group(2).strip(), float(match.group(3))))
    if result["hold"] is None:
        result["hold"] = 0
    if not result["clocks"]:
        result["problems"].append("no clock report after routing")
    for clock, (achieved, wanted, verdict) in result["clocks"].items():
        if verdict != "PASS" or achieved < wanted:
            result["problems"].append("%s misses %g MHz" % (clock, wanted))
    if result["hold"]:
        result["problems"].append("%d hold violations" % result["hold"])

    # Bound every path between two clocks by the period of the faster one
    for start, end, delay in result["crossings"]:
        start_clock = start.split()[-1]
        end_clock = end.split()[-1]
        if start_clock in result["clocks"] and end_clock in result["clocks"]:
            bound = 1000.0 / max(result["clocks"][start_clock][1], result["clocks"][end_clock][1])
            if delay >= bound:
                result["problems"].append("%s -> %s routed in %.2f ns, bound %.2f ns"
                                          % (start_clock, end_clock, delay, bound))
    # Bound of hold slack on register-to-register connections, from flow/hold_check.py
    hold_path = os.path.join(folder, "hold.txt")
    if not os.path.isfile(hold_path):
        result["problems"].append("no hold report")
    else:
        for line in open(hold_path).read().splitlines():
            match = re.match(r"hold: clock (\S+) worst slack (-?[0-9.]+) ns (MET|VIOLATED)", line)
            if match:
                result["hold_slack"][match.group(1)] = float(match.group(2))
                if match.group(3) != "MET" or float(match.group(2)) < 0:
                    result["problems"].append("hold bound violated on %s" % match.group(1))
            elif not re.match(r"hold: \d+ register-to-register connections$", line):
                result["problems"].append("unreadable hold report line: %s" % line)
        if not result["hold_slack"]:
            result["problems"].append("hold report names no clock")

    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        result["problems"].append("%d errors in the log" % len(errors))
    for name, label in (("rc", "nextpnr"), ("globals.rc", "global line check"), ("crossing.rc", "crossing check")):
        path = os.path.join(folder, name)
        code = open(path).read().strip() if os.path.isfile(path) else "missing"
        if code != "0":
            result["problems"].append("%s exit %s" % (label, code))
    return result


def read_placed(folder, log_name):
    log_path = os.path.join(folder, log_name)
    result = {"folder": folder, "clocks": {}, "problems": []}
    if not os.path.isfile(log_path):
        result["problems"].append("no log")
        return result
    lines = open(log_path, errors="replace").read().splitlines()
    end = min([k for k, line in enumerate(lines) if "Routing globals..." in line] or [len(lines)])
    for line in lines[:end]:
        match = re.search(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
        if match:
            result["clocks"][match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    if not result["clocks"]:
        result["problems"].append("no placement estimate")
    code = open(os.path.join(folder, "rc")).read().strip() if os.path.isfile(os.path.join(folder, "rc")) else "missing"
    if code != "0":
        result["problems"].append("nextpnr exit %s" % code)
    return result


def seconds(folder):
    path = os.path.join(folder, "seconds")
    return open(path).read().strip() if os.path.isfile(path) else "missing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", default="1")
    parser.add_argument("--log-name", default="pnr.log")
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    if args.placed:
        placed = {}
        for folder in args.folders:
            match = re.search(r"seed(\d+)/?$", folder)
            if not match:
                sys.exit("timing_report: %s is not a seed folder" % folder)
            placed[match.group(1)] = read_placed(folder, args.log_name)
        order = sorted(placed, key=int)
        clocks = sorted({clock for result in placed.values() for clock in result["clocks"]})
        width = max([len(c) for c in clocks] + [16])
        print("Placer estimate of Fmax in MHz (constraint), per seed; not a sign-off")
        print("%-*s" % (width, "clock") + "".join("  %-22s" % ("seed " + s) for s in order))
        for clock in clocks:
            row = "%-*s" % (width, clock)
            for seed in order:
                value = placed[seed]["clocks"].get(clock)
                row += "  %-22s" % ("%.2f (%g) %s" % value if value else "missing")
            print(row)
        print("%-*s" % (width, "seconds") + "".join("  %-22s" % seconds(placed[s]["folder"]) for s in order))
        for seed in order:
            problems = placed[seed]["problems"]
            print("seed %s: %s" % (seed, "placed" if not problems else "FAIL, " + "; ".join(problems)))
        return 0 if all(not placed[s]["problems"] for s in order) else 1

    seeds = {}
    for folder in args.folders:
        match = re.search(r"seed(\d+)/?$", folder)
        if not match:
            sys.exit("timing_report: %s is not a seed folder" % folder)
        seeds[match.group(1)] = read_seed(folder, args.log_name)

    clocks = sorted({clock for result in seeds.values() for clock in result["clocks"]})
    order = sorted(seeds, key=int)
    width = max([len(c) for c in clocks] + [16])
    print("Fmax after routing in MHz (constraint), per seed")
    print("%-*s" % (width, "clock") + "".join("  %-22s" % ("seed " + s) for s in order))
    for clock in clocks:
        row = "%-*s" % (width, clock)
        for seed in order:
            value = seeds[seed]["clocks"].get(clock)
            row += "  %-22s" % ("%.2f (%g) %s" % value if value else "missing")
        print(row)
    print("%-*s" % (width, "hold violations") + "".join("  %-22s" % seeds[s]["hold"] for s in order))
    print("%-*s" % (width, "seconds") + "".join("  %-22s" % seconds(seeds[s]["folder"]) for s in order))
    print()
    print("Worst hold slack on register-to-register connections in ns, per seed")
    hold_clocks = sorted({clock for result in seeds.values() for clock in result["hold_slack"]})
    for clock in hold_clocks:
        row = "%-*s" % (width, clock)
        for seed in order:
            value = seeds[seed]["hold_slack"].get(clock)
            row += "  %-22s" % ("%.3f" % value if value is not None else "missing")
        print(row)
    print()
    print("Cross-domain routed delays, worst over the seeds (ns)")
    worst = {}
    for result in seeds.values():
        for start, end, delay in result["crossings"]:
            worst[(start, end)] = max(worst.get((start, end), 0.0), delay)
    for (start, end), delay in sorted(worst.items()):
        print("  %-28s -> %-28s %6.2f" % (start, end, delay))
    print()
    passed = []
    for seed in order:
        problems = seeds[seed]["problems"]
        print("seed %s: %s" % (seed, "PASS" if not problems else "FAIL, " + "; ".join(problems)))
        if not problems:
            passed.append(seed)
    others = [seed for seed in passed if seed != args.committed]
    verdict = args.committed in passed and len(others) >= 1
    print("pnr: %s, committed seed %s %s, %d other seeds pass"
          % ("PASS" if verdict else "FAIL", args.committed,
             "passes" if args.committed in passed else "fails", len(others)))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
