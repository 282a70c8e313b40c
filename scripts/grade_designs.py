#!/usr/bin/env python3
"""Write the design files of each speed grade but 1,100 MHz.

designs/wsf_top_GRADE.json and designs/wsf_bank_GRADE.json are copies of
design.json and designs/wsf_bank.json whose core_clk period is the grade's
bench_period_ns (constraints/grades.tcl), since sign-off runs the testbench
at the design file's period and judges the workload's power at the SDC's
clock. With --check, nothing is written and any difference fails.
"""

import argparse
import json
import subprocess
import sys

SOURCES = {"wsf_top": "design.json", "wsf_bank": "designs/wsf_bank.json"}
GRADES = ("1200",)


def grade_number(grade, key):
    result = subprocess.run(["tclsh", "scripts/grade.tcl", grade, key], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"grade_designs: grade {grade} has no {key}: {result.stderr.strip()}")
    return float(result.stdout)


def graded(source, period_ns):
    with open(source, encoding="utf-8") as stream:
        design = json.load(stream)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_designs: {source} has {len(clocks)} core_clk entries, expected 1")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files only")
    args = parser.parse_args()
    stale = []
    for grade in GRADES:
        period_ns = grade_number(grade, "bench_period_ns")
        for level, source in SOURCES.items():
            target = f"designs/{level}_{grade}.json"
            text = graded(source, period_ns)
            if args.check:
                try:
                    with open(target, encoding="utf-8") as stream:
                        if stream.read() != text:
                            stale.append(target)
                except OSError:
                    stale.append(target)
            else:
                with open(target, "w", encoding="utf-8") as stream:
                    stream.write(text)
                print(f"{target}: core_clk {period_ns} ns")
    if stale:
        print(f"grade_designs: out of date: {' '.join(stale)} (run python3 scripts/grade_designs.py)")
        return 1
    if args.check:
        print("grade_designs: design files of every grade up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
