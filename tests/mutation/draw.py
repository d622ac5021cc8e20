#!/usr/bin/env python3
"""Mutation table generator."""
# Draws mutation sites and appends them to tests/mutation/table.csv.
# Rows already in the table are kept; a row leaves only if its file or line is gone.
import argparse
import csv
import random
import re
import sys
from pathlib import Path

OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "and_to_or": (r"&&", "||"),
    "plus_to_minus": (r"(?<![+\d'])\+(?![+:])", "-"),
    "one_to_zero": (r"1'b1", "1'b0"),
    "zero_to_one": (r"1'b0", "1'b1"),
    "lt_to_le": (r"(?<![<=])<(?![<=])", "<="),
    "drop_line": (r"^.*\S.*$", ""),
}

FIELDS = ["id", "file", "line", "operator", "original", "check", "note"]


def candidate_lines(path, operator):
    pattern = re.compile(OPERATORS[operator][0])
    lines = Path(path).read_text().splitlines()
    found = []
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        if operator != "drop_line" and ("<=" in text and operator == "lt_to_le"):
            continue
        if pattern.search(text):
            found.append((number, text))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/mutation/table.csv")
    parser.add_argument("--file", required=True)
    parser.add_argument("--operator", required=True, choices=sorted(OPERATORS))
    parser.add_argument("--check", required=True, help="command that must fail on the mutant")
    parser.add_argument("--seed", type=int, required=True)
    args = parser.parse_args()

    table = Path(args.table)
    rows = []
    if table.exists():
        with table.open() as handle:
            rows = list(csv.DictReader(handle))

    # draw one line for this operator
    candidates = candidate_lines(args.file, args.operator)
    if not candidates:
        sys.exit(f"draw: no line of {args.file} fits {args.operator}")
    number, text = random.Random(args.seed).choice(candidates)

    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    rows.append({"id": next_id, "file": args.file, "line": number, "operator": args.operator,
                 "original": text.strip(), "check": args.check, "note": ""})
    with table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"draw: row {next_id}: {args.file}:{number} {args.operator}")


if __name__ == "__main__":
    main()
