#!/usr/bin/env python3
"""Planted-fault run."""
# Applies every row of tests/mutation/table.csv to its own copy of the tree and
# runs the row's check there. A mutant that the check does not catch fails the run.
import csv
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from draw import OPERATORS  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "mutation"


def apply(copy, row):
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    # follow the drawn line when edits above it have moved it
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        matches = [number for number, text in enumerate(lines) if text.strip() == row["original"]]
        if len(matches) != 1:
            return "line gone"
        index = matches[0]
    pattern, replacement = OPERATORS[row["operator"]]
    if row["operator"] == "drop_line":
        lines[index] = "\n"
    else:
        mutated = re.sub(pattern, replacement, lines[index], count=1)
        if mutated == lines[index]:
            return "operator does not apply"
        lines[index] = mutated
    path.write_text("".join(lines))
    return None


def main():
    table = ROOT / "tests" / "mutation" / "table.csv"
    with table.open() as handle:
        rows = list(csv.DictReader(handle))
    if len(rows) < 3:
        sys.exit(f"mutation: table has {len(rows)} rows, at least 3 are needed")

    caught = missed = 0
    for row in rows:
        if row.get("note", "").startswith("equivalent"):
            print(f"mutant {row['id']}: listed as {row['note']}, not run")
            continue
        copy = WORK / f"m{row['id']}"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(ROOT, copy, ignore=shutil.ignore_patterns("build", ".git"), symlinks=True)
        (copy / "build").mkdir()
        problem = apply(copy, row)
        if problem:
            print(f"mutant {row['id']}: {row['file']}:{row['line']} {problem}: counted as missed")
            missed += 1
            continue
        print(f"mutant {row['id']}: {row['file']}:{row['line']} {row['operator']}: {row['check']}", flush=True)
        result = subprocess.run(row["check"], shell=True, cwd=copy, stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=900)
        if result.returncode != 0:
            print(f"mutant {row['id']}: caught")
            caught += 1
        else:
            print(f"mutant {row['id']}: MISSED")
            missed += 1
    print(f"mutation: {caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
