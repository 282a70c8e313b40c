#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

LEVELS = ("wsf_bank", "wsf_top")
VIEWS = (("gds", "layout"), ("lef", "abstract"), ("liberty", "slow"), ("liberty", "fast"),
         ("netlist", "logical"), ("netlist", "physical"), ("spef", "slow"), ("spef", "fast"),
         ("sdc", "func"), ("sdc", "shift"), ("sdc", "grades"), ("spares", "list"))
COLUMNS = ("file", "level", "kind", "view", "commit", "tree", "source", "source_sha256", "sha256", "note")

# LEF classes of cells that carry no logic
PHYSICAL_CLASSES = re.compile(r"^\s*CLASS\s+(CORE\s+(SPACER|WELLTAP|ANTENNACELL)|ENDCAP\b)")
MACRO = re.compile(r"^MACRO\s+(\S+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class CannotRun(Exception):
    pass


def physical_masters(lefs):
    masters = set()
    for path in lefs:
        current = None
        with open(path, encoding="utf-8") as stream:
            for line in stream:
                match = MACRO.match(line)
                if match:
                    current = match.group(1)
                elif current and PHYSICAL_CLASSES.match(line):
                    masters.add(current)
    if not masters:
        raise CannotRun(f"no fill, tap or decap cell in {' '.join(lefs)}")
    return masters


def instance_masters(path):
    counts = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def spare_count(path):
    with open(path, encoding="utf-8") as stream:
        return sum(1 for line in stream if line.startswith("spare_"))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    rows = []
    header = None
    grades = []
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            match = re.match(r"# grade (\d+) MHz, core_clk (\d+) ps$", line.rstrip("\n"))
            if match:
                grades.append(match.group(1))
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if tuple(fields) != COLUMNS:
                    raise CannotRun(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        raise CannotRun(f"{path}: no files listed")
    return rows, grades


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder against its manifest.")
    parser.add_argument("manifest")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs that define the physical-only cells")
    args = parser.parse_args()

    physical = physical_masters(args.lef)
    rows, grades = read_manifest(args.manifest)
    base = os.path.dirname(args.manifest) or "."
    faults = []

    # SPEED GRADE
    if len(grades) != 1:
        faults.append(f"manifest names {len(grades)} speed grades, expected 1")
    for row in rows:
        if row["kind"] == "sdc" and row["view"] != "grades" and grades:
            try:
                with open(os.path.join(base, row["file"]), encoding="utf-8") as stream:
                    first = stream.readline().strip()
            except OSError:
                continue
            if first != f"set WSF_GRADE {grades[0]}":
                faults.append(f"{row['file']}: does not set the manifest's grade {grades[0]} on its first line")

    # COMPLETENESS
    listed = {(row["level"], row["kind"], row["view"]) for row in rows}
    for level in LEVELS:
        for kind, view in VIEWS:
            if (level, kind, view) not in listed:
                faults.append(f"{level}: no {kind} ({view}) in the manifest")

    # FILES
    for row in rows:
        path = os.path.join(base, row["file"])
        if not os.path.isfile(path):
            faults.append(f"{row['file']}: listed but missing")
            continue
        if sha256(path) != row["sha256"]:
            faults.append(f"{row['file']}: sha256 differs from the manifest")
        if row["kind"] == "spares" and spare_count(path) == 0:
            faults.append(f"{row['file']}: spare list holds no spare cell")
        if row["kind"] != "netlist":
            continue

        counts = instance_masters(path)
        if not counts:
            faults.append(f"{row['file']}: no instance found")
            continue
        found = {master: count for master, count in counts.items() if master in physical}
        if row["view"] == "logical" and found:
            listing = ", ".join(f"{master} x{count}" for master, count in sorted(found.items()))
            faults.append(f"{row['file']}: logical netlist holds physical-only cells: {listing}")
        if row["view"] == "physical" and not found:
            faults.append(f"{row['file']}: physical netlist holds no fill or tap cell")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"HANDOFF CHECK FAIL: {len(faults)} faults in {len(rows)} listed files")
        return 1
    print(f"HANDOFF CHECK PASS: {len(rows)} listed files present, no fill, tap or decap cell in a logical netlist")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, UnicodeDecodeError, CannotRun) as error:
        print(f"HANDOFF CHECK FAIL: cannot run: {error}")
        sys.exit(2)
