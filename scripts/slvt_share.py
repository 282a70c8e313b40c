#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import re
import sys

from count_excluded import InputError, count_cells

STANDARD_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("DECAP", "FILLER", "TAPCELL")
MACROS = ("fakeram*", "fakeregfile*", "wsf_*")


def classify(counts, macro_patterns):
    """Split instance counts into standard cells by flavour, physical-only cells and macros."""
    flavours = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for cell, count in counts.items():
        match = STANDARD_CELL.match(cell)
        if match and match.group("base").startswith(PHYSICAL_ONLY):
            physical[cell] += count
        elif match:
            flavours[FLAVOURS[match.group("flavour")]] += count
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macro_patterns):
            macros[cell] += count
        else:
            raise InputError(f"{cell} is neither an ASAP7 standard cell nor a macro ({count} instances)")
    return flavours, physical, macros


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT instances among the standard cells of a gate netlist, a DEF or an OpenROAD "
                    "database. Fill, tap and decap cells and macros are left out.")
    parser.add_argument("inputs", nargs="+", metavar="FILE")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    parser.add_argument("--budget", type=float,
                        help="the speed grade's SLVT budget of the level in percent, below the limit")
    parser.add_argument("--top", help="top module of a Verilog netlist with several")
    parser.add_argument("--macro", action="append", metavar="PATTERN",
                        help="cell name pattern of a macro or hardened block, repeatable "
                             f"(default {' '.join(MACROS)})")
    args = parser.parse_args()
    macro_patterns = args.macro or MACROS

    status = 0
    for path in args.inputs:
        try:
            flavours, physical, macros = classify(count_cells(path, args.top), macro_patterns)
            cells = sum(flavours.values())
            if cells == 0:
                raise InputError("no standard-cell instance")
        except (InputError, OSError, UnicodeError) as error:
            print(f"{path}: cannot be read: {error}", file=sys.stderr)
            status = max(status, 2)
            continue

        share = 100.0 * flavours["SLVT"] / cells
        print(f"{path}:")
        print(f"  standard cells   {cells}")
        for flavour in FLAVOURS.values():
            print(f"  {flavour:<16} {flavours[flavour]}")
        print(f"  left out         {sum(physical.values())} fill, tap and decap, {sum(macros.values())} macros "
              f"and blocks")
        for cell in sorted(macros):
            print(f"    {cell} {macros[cell]}")
        verdict = "above" if share > args.limit else "within"
        print(f"  SLVT share       {share:.2f}% ({verdict} the {args.limit:g}% limit)")
        if share > args.limit:
            status = max(status, 1)
        if args.budget is not None:
            verdict = "above" if share > args.budget else "within"
            print(f"  SLVT budget      {verdict} the grade's {args.budget:g}%")
            if share > args.budget:
                status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
