#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import sys
import tempfile

VTS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
LEF_VT = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# Cell groups and the release dates in the kit's file names
GROUPS = {
    "AO": ("211120", ".lib.gz"),
    "OA": ("211120", ".lib.gz"),
    "INVBUF": ("220122", ".lib.gz"),
    "SIMPLE": ("211120", ".lib.gz"),
    "SEQ": ("220123", ".lib"),
}

SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>L|R|SL)$")
SINGLE_FIN = re.compile(r"xp(25|33)$")
ARITHMETIC = re.compile(r"^(FA|HA|MAJI?)x")
GROUPED = re.compile(r"^(AOI|OAI|AO|OA)(?P<groups>\d+)x")
NESTED = re.compile(r"^(?P<groups>(?:[AO]\d)+)I?x")
TOKEN = re.compile(r'/\*|"|\{|\}')
CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*$')


def liberty_name(group, vt, corner):
    date, extension = GROUPS[group]
    return f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{extension}"


def lef_name(vt):
    return f"asap7sc7p5t_28_{LEF_VT[vt]}_1x_220121a.lef"


def removal_rules(cell):
    """Rules of the restricted list that remove this cell, empty if it stays."""
    match = SUFFIX.match(cell)
    if not match:
        return []
    base = match.group("base")
    rules = []
    if SINGLE_FIN.search(base):
        rules.append("single_fin")
    if ARITHMETIC.match(base):
        rules.append("adder_or_majority")
    grouped = GROUPED.match(base) or NESTED.match(base)
    if grouped:
        sizes = [int(digit) for digit in re.findall(r"\d", grouped.group("groups"))]
        if max(sizes) >= 3:
            rules.append("three_input_group")
    return rules


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt", encoding="utf-8") as stream:
            return stream.read()
    with open(path, encoding="utf-8") as stream:
        return stream.read()


def liberty_cells(text):
    """Each top-level cell group of a Liberty library as (name, start, end)."""
    cells = []
    depth = 0
    position = 0
    open_cell = None
    while True:
        token = TOKEN.search(text, position)
        if not token:
            break
        kind = token.group()
        if kind == "/*":
            close = text.find("*/", token.end())
            if close < 0:
                raise ValueError("unterminated comment")
            position = close + 2
            continue
        if kind == '"':
            close = token.end()
            while True:
                close = text.find('"', close)
                if close < 0:
                    raise ValueError("unterminated string")
                if text[close - 1] != "\\":
                    break
                close += 1
            position = close + 1
            continue
        if kind == "{":
            if depth == 1:
                header_start = max(text.rfind(";", 0, token.start()),
                                   text.rfind("}", 0, token.start()),
                                   text.rfind("{", 0, token.start())) + 1
                header = CELL_HEADER.search(text[header_start:token.start()])
                if header:
                    line_start = text.rfind("\n", 0, header_start + header.start()) + 1
                    open_cell = (header.group(1), line_start)
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces")
            if depth == 1 and open_cell:
                end = token.end()
                if text.startswith("\n", end):
                    end += 1
                cells.append((open_cell[0], open_cell[1], end))
                open_cell = None
        position = token.end()
    if depth != 0:
        raise ValueError("unbalanced braces at end of file")
    return cells


def lef_macros(text):
    """Each MACRO block of a LEF as (name, start, end) in characters."""
    macros = []
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$", text, re.MULTILINE):
        name = match.group(1)
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$", re.MULTILINE).search(text, match.end())
        if not end:
            raise ValueError(f"MACRO {name} has no END")
        stop = end.end() + 1 if text.startswith("\n", end.end()) else end.end()
        macros.append((name, match.start(), stop))
    return macros


def cut(text, spans, removed):
    kept = []
    position = 0
    for name, start, end in spans:
        if name in removed:
            kept.append(text[position:start])
            position = end
    kept.append(text[position:])
    return "".join(kept)


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path, encoding="utf-8") as stream:
            if stream.read() == text:
                return
    directory = os.path.dirname(path) or "."
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False, encoding="utf-8") as stream:
        stream.write(text)
    mask = os.umask(0)
    os.umask(mask)
    os.chmod(stream.name, 0o666 & ~mask)
    os.replace(stream.name, path)


def restrict(source, target, parse):
    text = read_text(source)
    spans = parse(text)
    names = [name for name, _, _ in spans]
    if not names:
        raise ValueError(f"{source}: no cells found")
    removed = {name for name in names if removal_rules(name)}
    result = cut(text, spans, removed)

    # Read the result back, so that a damaged cut stops the build
    left = [name for name, _, _ in parse(result)]
    if sorted(left) != sorted(set(names) - removed) or len(left) != len(names) - len(removed):
        raise ValueError(f"{target}: read back {len(left)} cells, expected {len(names) - len(removed)}")

    write_if_changed(target, result)
    return names, removed


def main():
    parser = argparse.ArgumentParser(description="Build the restricted ASAP7 library and the list of removed cells.")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--out", default="build/lib")
    parser.add_argument("--list", default="flow/lib/removed_cells.txt")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    rules = {}
    liberty_sets = {}

    # LIBERTY
    for vt in VTS:
        for group in GROUPS:
            for corner in CORNERS:
                name = liberty_name(group, vt, corner)
                source = os.path.join(args.platform, "lib", "NLDM", name)
                if not os.path.isfile(source):
                    sys.exit(f"restrict_lib: missing kit file {source}")
                target = os.path.join(args.out, name[:-3] if name.endswith(".gz") else name)
                names, removed = restrict(source, target, liberty_cells)
                liberty_sets.setdefault((vt, group), []).append(frozenset(removed))
                for cell in removed:
                    rules[cell] = removal_rules(cell)
                print(f"{os.path.basename(target)}: {len(names)} cells, {len(removed)} removed")

    # Every corner of a group must lose the same cells
    for (vt, group), sets in liberty_sets.items():
        if len(set(sets)) != 1:
            sys.exit(f"restrict_lib: corners of {group} {vt} remove different cells")

    # LEF
    for vt in VTS:
        name = lef_name(vt)
        source = os.path.join(args.platform, "lef", name)
        if not os.path.isfile(source):
            sys.exit(f"restrict_lib: missing kit file {source}")
        names, removed = restrict(source, os.path.join(args.out, name), lef_macros)
        missing = {cell for cell in rules if cell.endswith("_" + LEF_VT[vt])} - removed
        if missing:
            sys.exit(f"restrict_lib: {name} lacks removed cells {sorted(missing)}")
        for cell in removed:
            rules[cell] = removal_rules(cell)
        print(f"{name}: {len(names)} macros, {len(removed)} removed")

    # REMOVED CELL LIST
    kit_files = [f"lib/NLDM/{liberty_name(group, '{LVT,RVT,SLVT}', '{SS,TT,FF}')}" for group in GROUPS]
    kit_files.append("lef/" + lef_name("LVT").replace("_L_", "_{L,R,SL}_"))
    header = ("# Generated by scripts/restrict_lib.py from the ASAP7 kit files "
              f"{', '.join(kit_files)} under $FLOW_HOME/platforms/asap7\n")
    lines = [header, "# cell rule\n"]
    for cell in sorted(rules):
        lines.append(f"{cell} {','.join(rules[cell])}\n")
    os.makedirs(os.path.dirname(args.list) or ".", exist_ok=True)
    write_if_changed(args.list, "".join(lines))
    print(f"{args.list}: {len(rules)} cells removed")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"restrict_lib: {error}")
