#!/usr/bin/env python3

import argparse
import re
import sys

FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
RULES = ("single_fin", "three_input_group", "single_fin,three_input_group", "adder_or_majority")

# Rows of the table, with the list's rule and whether the cell is an inverting AOI or OAI
ROWS = (
    ("single-fin drive only", "single_fin", None),
    ("AOI or OAI with a three-input group, single-fin", "single_fin,three_input_group", True),
    ("AOI or OAI with a three-input group, wider drive", "three_input_group", True),
    ("AO or OA with a three-input group", "three_input_group", False),
    ("full adder, half adder or majority", "adder_or_majority", None),
)
ENTRY = re.compile(r"^(\S+)_ASAP7_75t_(L|R|SL)\s+(\S+)$")


def main():
    parser = argparse.ArgumentParser(description="Count the removed cells by rule and flavour as a table.")
    parser.add_argument("list", nargs="?", default="flow/lib/removed_cells.txt")
    args = parser.parse_args()

    counts = {}
    with open(args.list, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = ENTRY.match(line.strip())
            if not match or match.group(3) not in RULES:
                sys.exit(f"removed_cells_table: {args.list}:{number}: cannot read '{line.strip()}'")
            inverting = bool(re.match(r"^(AOI|OAI)\d", match.group(1)))
            key = (match.group(3), inverting if "three_input_group" in match.group(3) else None, match.group(2))
            counts[key] = counts.get(key, 0) + 1
    if not counts:
        sys.exit(f"removed_cells_table: {args.list} lists no cell")

    rows = [["rule", *[name for _, name in FLAVOURS], "all"]]
    for label, rule, inverting in ROWS:
        figures = [counts.pop((rule, inverting, flavour), 0) for flavour, _ in FLAVOURS]
        rows.append([label, *map(str, figures), str(sum(figures))])
    if counts:
        sys.exit(f"removed_cells_table: cells in no row: {sorted(counts)}")
    totals = [sum(int(row[column]) for row in rows[1:]) for column in (1, 2, 3)]
    rows.append(["removed", *map(str, totals), str(sum(totals))])

    print(".. list-table::\n   :header-rows: 1\n")
    for row in rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
