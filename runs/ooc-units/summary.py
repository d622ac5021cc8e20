#!/usr/bin/env python3
# Out-of-context timing summary
#
#   summary.py UNIT_TABLE OOC_DIR "SEEDS" NAME...
import json
import os
import re
import sys

PATH_LINES = 12


def read_table(path):
    table = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 4:
            sys.exit("summary: unreadable table line: %s" % line.rstrip())
        clocks = {}
        for item in fields[2].split(","):
            net, _, value = item.partition("=")
            clocks[net] = float(value)
        table[fields[0]] = {"top": fields[1], "clocks": clocks}
    return table


# Read one seed's run
#
# A run counts only when nextpnr finished, either cleanly or with the timing
# failure alone, and its report names every clock of the unit with the
# table's target and no other clock. A clock that only launches or captures
# transfers to other clocks has no Fmax in the report. It counts when the log
# shows it constrained at the table's target and without interior paths.
# Returns the problems, the achieved (None without interior paths) and
# constrained Fmax of each clock, and the report.
def read_run(folder, clocks):
    rc_path = os.path.join(folder, "rc")
    if not os.path.isfile(rc_path):
        return ["not run"], {}, None
    rc = open(rc_path).read().strip()
    if not rc.isdigit():
        # Name the port check's finding when it stopped the synthesis
        ports = os.path.join(os.path.dirname(folder), "ports.txt")
        found = [line.strip() for line in open(ports) if "FAIL" in line] if os.path.isfile(ports) else []
        return [rc + (", " + found[0] if found else ", see the synthesis logs")], {}, None
    problems = []
    log_path = os.path.join(folder, "pnr.log")
    lines = open(log_path, errors="replace").read().splitlines() if os.path.isfile(log_path) else []
    if rc == "124":
        problems.append("stopped at the time limit")
    elif rc != "0":
        # nextpnr exits 1 when a clock misses; any other error is a failed run
        errors = [line for line in lines if line.startswith("ERROR")]
        other = [line for line in errors if not re.match(r"ERROR: Max frequency for clock .*FAIL at", line)]
        if rc != "1" or not errors or other:
            problems.append("nextpnr exit %s%s" % (rc, ": " + other[0] if other else ""))
    if not any("Routing complete" in line for line in lines):
        problems.append("routing not complete")

    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        return problems + ["no report"], {}, None
    try:
        report = json.load(open(report_path))
    except ValueError:
        return problems + ["unreadable report"], {}, None
    found = {clock: (value["achieved"], value["constraint"]) for clock, value in report.get("fmax", {}).items()}
    # Accept a clock without interior paths at its constrained frequency
    constrained = {}
    for line in lines:
        match = re.match(r"Info: constraining clock net '(.+)' to ([0-9.]+) MHz", line)
        if match:
            constrained[match.group(1)] = float(match.group(2))
    for line in lines:
        match = re.match(r"Info: Clock '(.+)' has no interior paths", line)
        if match and match.group(1) in clocks and match.group(1) not in found and match.group(1) in constrained:
            found[match.group(1)] = (None, constrained[match.group(1)])
    for clock, target in clocks.items():
        if clock not in found:
            problems.append("clock %s missing from the report" % clock)
        elif abs(found[clock][1] - target) > 0.5:
            problems.append("clock %s constrained at %.2f MHz, not %g" % (clock, found[clock][1], target))
    for clock in sorted(set(found) - set(clocks)):
        problems.append("clock %s is not in the table" % clock)
    return problems, found, report


def source_of(step):
    for source in step.get("sources", []):
        if "share/yosys" not in source:
            name, _, place = source.rpartition(":")
            return "%s:%s" % (os.path.basename(name), place.split(".")[0])
    return ""


def path_lines(report, clock):
    for path in report.get("critical_paths", []):
        if path["from"].split()[-1] == clock and path["to"].split()[-1] == clock:
            break
    else:
        return ["    no critical path for %s in the report" % clock]

    # Show the start, every routed hop and the end; carry chain hops take no time
    steps = path["path"]
    logic = sum(step["delay"] for step in steps if step["type"] != "routing")
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    lines = ["    %6.2f ns  from %s.%s" % (steps[0]["delay"], steps[0]["from"]["cell"], steps[0]["from"]["port"])]
    total = 0.0
    for step in steps:
        total += step["delay"]
        if step["type"] == "routing" and step["delay"] > 0.0:
            # Keep the signal name and drop the suffixes that mapping appends
            net = re.sub(r"_(LUT4|CCU2C|TRELLIS_FF)_.*", "~", step["net"])
            lines.append("    %6.2f ns  net %s %s" % (total, net, source_of(step)))
    lines.append("    %6.2f ns  to %s.%s" % (total, steps[-1]["to"]["cell"], steps[-1]["to"]["port"]))
    if len(lines) > PATH_LINES:
        lines = lines[:PATH_LINES - 3] + ["    ..."] + lines[-2:]
    lines.append("    %.2f ns logic, %.2f ns routing" % (logic, routing))
    return lines


# Give the worst transfer from and to a clock without interior paths
def transfer_lines(report, clock):
    lines = []
    for path in report.get("critical_paths", []):
        if path["from"].split()[-1] == clock and path["to"].split()[-1] != clock:
            delay = sum(step["delay"] for step in path["path"])
            lines.append("%.2f ns to %s" % (delay, path["to"].split()[-1]))
        if path["to"].split()[-1] == clock and path["from"].split()[-1] != clock:
            delay = sum(step["delay"] for step in path["path"])
            lines.append("%.2f ns from %s" % (delay, path["from"].split()[-1]))
    return ", ".join(lines) if lines else "no transfers in the report"


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: summary.py UNIT_TABLE OOC_DIR \"SEEDS\" NAME...")
    table = read_table(sys.argv[1])
    out = sys.argv[2]
    seeds = sys.argv[3].split()
    names = sys.argv[4:]

    rows = []
    verdicts = []
    failures = []
    paths = []
    quiet = []
    for name in names:
        if name not in table:
            sys.exit("summary: %s is not in %s" % (name, sys.argv[1]))
        clocks = table[name]["clocks"]
        met_seeds = []
        finished = 0
        for seed in seeds:
            problems, found, report = read_run(os.path.join(out, name, "seed" + seed), clocks)
            seed_met = not problems
            for clock, target in clocks.items():
                if clock in found and found[clock][0] is None:
                    rows.append((name, seed, clock, "none", "%g" % target, "-"))
                    quiet.append("%s seed %s, clock %s: %s" % (name, seed, clock, transfer_lines(report, clock)))
                elif clock in found:
                    achieved = found[clock][0]
                    met = achieved >= target
                    rows.append((name, seed, clock, "%.2f" % achieved, "%g" % target, "yes" if met else "no"))
                    if not met:
                        seed_met = False
                        paths.append(["%s seed %s, clock %s: %.2f MHz against %g MHz" % (name, seed, clock, achieved, target)]
                                     + path_lines(report, clock))
                else:
                    rows.append((name, seed, clock, "-", "%g" % target, "failed"))
            if problems:
                failures.append("%s seed %s: %s" % (name, seed, "; ".join(problems)))
            else:
                finished += 1
            if seed_met:
                met_seeds.append(seed)

        # Meet a unit on one seed that meets every clock
        if met_seeds:
            verdicts.append((name, "met on seed%s %s" % ("s" if len(met_seeds) > 1 else "", ", ".join(met_seeds))))
        elif finished:
            verdicts.append((name, "MISSED on every seed"))
        else:
            verdicts.append((name, "FAILED on every seed"))

    header = ("unit", "seed", "clock", "Fmax MHz", "target MHz", "met")
    widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
    print("  ".join("%-*s" % (widths[k], header[k]) for k in range(len(header))))
    for row in rows:
        print("  ".join("%-*s" % (widths[k], row[k]) for k in range(len(header))))
    print()
    for name, text in verdicts:
        print("%-10s %s" % (name, text))
    if quiet:
        print()
        print("Clocks without interior paths, longest transfers (not judged)")
        for line in quiet:
            print("  " + line)
    if paths:
        print()
        print("Critical paths of the clocks that miss")
        for block in paths:
            print()
            print("\n".join(block))
    if failures:
        print()
        print("Runs that failed")
        for line in failures:
            print("  " + line)

    # Fail on a unit met on no seed, and on any failed run
    missed = [name for name, text in verdicts if not text.startswith("met")]
    print()
    if failures or missed:
        reasons = []
        if missed:
            reasons.append("not met on any seed: " + ", ".join(missed))
        if failures:
            reasons.append("%d run%s failed or lacked a clock" % (len(failures), "" if len(failures) == 1 else "s"))
        print("ooc: FAIL, " + "; ".join(reasons))
        return 1
    print("ooc: PASS, every unit met its targets on at least one seed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
