#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage info file."""
import os
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: coverage_report.py INFO RTL_ROOT TARGET_PERCENT")
        return 2
    info, rtl_root, target = sys.argv[1], os.path.realpath(sys.argv[2]), float(sys.argv[3])
    if not os.path.exists(info):
        print(f"coverage: {info} is missing")
        return 1
    files = {}
    current = None
    with open(info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.realpath(line[3:])
                current = files.setdefault(path, {}) if path.startswith(rtl_root + os.sep) else None
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(count))
            elif line == "end_of_record":
                current = None
    if not files:
        print("coverage: no RTL lines in the coverage data")
        return 1
    total = covered = 0
    print(f"{'file':48} {'lines':>6} {'hit':>6} {'%':>6}")
    for path in sorted(files):
        lines = files[path]
        hit = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        covered += hit
        print(f"{os.path.relpath(path, os.path.dirname(rtl_root)):48} {len(lines):6} {hit:6} {100.0 * hit / len(lines):6.1f}")
    missing = []
    for folder, _, names in os.walk(rtl_root):
        for name in names:
            path = os.path.realpath(os.path.join(folder, name))
            if name.endswith(".v") and path not in files:
                missing.append(os.path.relpath(path, os.path.dirname(rtl_root)))
    for path in sorted(missing):
        print(f"{path:48} no coverage points: structural, or not elaborated")
    percent = 100.0 * covered / total
    print(f"{'total':48} {total:6} {covered:6} {percent:6.1f}")
    print(f"coverage: {percent:.1f}% of RTL lines, target {target:.0f}%")
    return 0 if percent >= target else 1


if __name__ == "__main__":
    sys.exit(main())
