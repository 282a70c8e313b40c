#!/usr/bin/env python3

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

VERILOG_TOKEN = re.compile(
    r"\\\S+"                      # escaped identifier
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r'|"(?:\\.|[^"\\])*"'
    r"|`[A-Za-z_]\w*"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S",
    re.DOTALL,
)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specparam"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "begin", "end", "function",
             "task", "generate", "endgenerate", "if", "case", "for", "fork"}
ODB_SCRIPT = """read_db {%s}
set block [ord::get_db_block]
if {$block eq "NULL"} { puts stderr "no block in database"; exit 3 }
set count 0
foreach inst [$block getInsts] {
  puts "INST [[$inst getMaster] getName]"
  incr count
}
puts "DONE $count"
exit 0
"""


class InputError(Exception):
    pass


def load_removed(path):
    removed = set()
    try:
        with open(path, encoding="utf-8") as stream:
            for line in stream:
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    removed.add(fields[0])
    except OSError as error:
        raise InputError(f"cannot read the removed-cell list: {error}")
    if not removed:
        raise InputError(f"the removed-cell list {path} is empty")
    return removed


def verilog_statements(tokens):
    """Split one module's body tokens into statements at semicolons outside brackets."""
    statement = []
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == ";" and depth == 0:
            yield statement
            statement = []
        else:
            statement.append(token)
    if any(token.strip() for token in statement):
        raise InputError("statement without a closing semicolon")


def skip_group(tokens, index):
    """Index just past the bracketed group that opens at tokens[index]."""
    depth = 0
    while index < len(tokens):
        if tokens[index] in "([{":
            depth += 1
        elif tokens[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise InputError("unbalanced brackets")


def instances_of(statement):
    """Cell type and instance count of one instantiation statement."""
    cell = statement[0]
    index = 1
    if index < len(statement) and statement[index] == "#":
        index = skip_group(statement, index + 1)
    count = 0
    while index < len(statement):
        index += 1                                  # instance name
        width = 1
        if index < len(statement) and statement[index] == "[":
            end = skip_group(statement, index)
            numbers = [int(token) for token in statement[index:end] if token.isdigit()]
            if len(numbers) == 2:
                width = abs(numbers[0] - numbers[1]) + 1
            index = end
        if index >= len(statement) or statement[index] != "(":
            raise InputError(f"cannot read the instance of {cell}")
        index = skip_group(statement, index)
        count += width
        if index < len(statement):
            if statement[index] != ",":
                raise InputError(f"cannot read the instance list of {cell}")
            index += 1
    return cell, count


def read_verilog(path, top):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    tokens = [token for token in VERILOG_TOKEN.findall(text)
              if not token.startswith("//") and not token.startswith("/*") and not token.startswith("`")]
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise InputError(f"expected 'module', found {tokens[index]!r}")
        end = tokens.index("endmodule", index) if "endmodule" in tokens[index:] else -1
        if end < 0:
            raise InputError("module without endmodule")
        name = tokens[index + 1]
        body = iter(verilog_statements(tokens[index + 2:end]))
        next(body, None)                            # the port list
        cells = collections.Counter()
        for statement in body:
            if not statement:
                continue
            word = statement[0]
            if word in BEHAVIOUR:
                raise InputError(f"module {name} is not a gate netlist ({word})")
            if word in DECLARATIONS:
                continue
            cell, count = instances_of(statement)
            cells[cell] += count
        modules[name] = cells
        index = end + 1
    if not modules:
        raise InputError("no module found")

    # Expand the hierarchy from the top module
    used = {cell for cells in modules.values() for cell in cells}
    roots = [name for name in modules if name not in used]
    if top:
        if top not in modules:
            raise InputError(f"no module {top}")
        roots = [top]
    if len(roots) != 1:
        raise InputError(f"several top modules ({', '.join(roots)}): name one with --top")

    flat = {}

    def expand(name, path):
        if name in path:
            raise InputError(f"module {name} instantiates itself")
        if name not in flat:
            counts = collections.Counter()
            for cell, count in modules[name].items():
                if cell in modules:
                    for leaf, leaves in expand(cell, path | {name}).items():
                        counts[leaf] += leaves * count
                else:
                    counts[cell] += count
            flat[name] = counts
        return flat[name]

    return expand(roots[0], frozenset())


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise InputError("no COMPONENTS section")
    counts = collections.Counter()
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise InputError(f"cannot read component {statement.strip()[:60]!r}")
        counts[fields[2]] += 1
    declared = int(section.group(1))
    if sum(counts.values()) != declared:
        raise InputError(f"COMPONENTS declares {declared} but lists {sum(counts.values())}")
    return counts


def read_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ODB_SCRIPT % os.path.abspath(path))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"openroad did not run: {error}")
    finally:
        os.unlink(script.name)
    counts = collections.Counter()
    done = None
    for line in result.stdout.splitlines():
        if line.startswith("INST "):
            counts[line.split()[1]] += 1
        elif line.startswith("DONE "):
            done = int(line.split()[1])
    if result.returncode != 0 or done is None or done != sum(counts.values()):
        raise InputError(f"openroad could not read the database (exit {result.returncode}): "
                         + (result.stderr.strip() or result.stdout.strip())[-300:])
    return counts


def count_cells(path, top):
    if not os.path.isfile(path):
        raise InputError("no such file")
    if os.path.getsize(path) == 0:
        raise InputError("empty file")
    if path.endswith(".odb"):
        counts = read_odb(path)
    elif path.endswith(".def") or path.endswith(".def.gz"):
        counts = read_def(path)
    elif path.endswith(".v") or path.endswith(".sv"):
        counts = read_verilog(path, top)
    else:
        raise InputError("unknown format (.v, .def or .odb)")
    if not counts:
        raise InputError("no instances")
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Count instances of removed cells in a gate netlist, a DEF or an OpenROAD database.")
    parser.add_argument("inputs", nargs="+", metavar="FILE")
    parser.add_argument("--list", default="flow/lib/removed_cells.txt", help="removed-cell list")
    parser.add_argument("--top", help="top module of a Verilog netlist with several")
    parser.add_argument("--all", action="store_true", help="print every cell type, not only removed ones")
    args = parser.parse_args()

    try:
        removed = load_removed(args.list)
    except InputError as error:
        print(f"count_excluded: {error}", file=sys.stderr)
        return 2

    status = 0
    for path in args.inputs:
        try:
            counts = count_cells(path, args.top)
        except (InputError, OSError, UnicodeError) as error:
            print(f"{path}: cannot be read: {error}", file=sys.stderr)
            status = max(status, 2)
            continue
        excluded = {cell: count for cell, count in counts.items() if cell in removed}
        shown = counts if args.all else excluded
        for cell in sorted(shown):
            mark = " excluded" if cell in removed and args.all else ""
            print(f"  {cell} {shown[cell]}{mark}")
        total = sum(excluded.values())
        print(f"{path}: {sum(counts.values())} instances, {total} excluded")
        if total:
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
