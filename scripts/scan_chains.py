#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_REGISTER = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PORT_BIT = re.compile(r"^(?P<name>\w+)\[(?P<index>\d+)\]$")


class InputError(Exception):
    pass


class ChainError(Exception):
    pass


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path, encoding="utf-8") as stream:
                design = json.load(stream)
        except (OSError, ValueError) as error:
            raise InputError(f"cannot read {path}: {error}")
        module = design.get("modules", {}).get(top)
        if module is None:
            raise InputError(f"no module {top} in {path}")
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = collections.defaultdict(list)

        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", label)
                else:
                    self.loads[bit].append(("port", label))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                raise InputError(f"cell {name} is a {cell['type']}, which has no model")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.drivers[bit] = (name, label)
                    else:
                        self.loads[bit].append((name, label))

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if SCAN_FLOP.match(cell_type):
            return "scan"
        if PLAIN_REGISTER.match(cell_type):
            return "register"
        if CLOCK_GATE.match(cell_type):
            return "gate"
        if INVERTER.match(cell_type):
            return "inverter"
        if BUFFER.match(cell_type):
            return "buffer"
        if STANDARD_CELL.search(cell_type):
            return "logic"
        return "block"

    def pin(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise ChainError(f"{name} has no single {pin} connection")
        return bits[0]

    def port_bit(self, label):
        match = PORT_BIT.match(label)
        if match:
            bits = self.ports.get(match.group("name"), {}).get("bits", [])
            index = int(match.group("index"))
            if index < len(bits):
                return bits[index]
        elif label in self.ports and len(self.ports[label]["bits"]) == 1:
            return self.ports[label]["bits"][0]
        raise InputError(f"no port {label}")

    def flop_output(self, name):
        connections = self.cells[name]["connections"]
        if "QN" in connections:
            return connections["QN"][0], 1
        return connections["Q"][0], 0

    def scan_loads(self, bit):
        """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
        reached = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen or isinstance(net, str):
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out"):
                        reached.append(("port", pin, inversions))
                    continue
                kind = self.kind(name)
                if kind == "scan" and pin == "SI":
                    reached.append((name, pin, inversions))
                elif kind == "block" and pin.startswith("scan_in"):
                    reached.append((name, pin, inversions))
                elif kind in ("buffer", "inverter"):
                    pending.append((self.pin(name, "Y"), inversions + (kind == "inverter")))
        return reached

    def clock_of(self, name):
        """The input port that clocks a flop, through the tree's buffers, inverters and clock gates."""
        try:
            bit = self.pin(name, "CLK")
        except ChainError:
            return "unconnected"
        for _ in range(64):
            driver = self.drivers.get(bit)
            if driver is None:
                return "undriven"
            cell, pin = driver
            if cell == "port":
                return pin
            kind = self.kind(cell)
            if kind in ("buffer", "inverter"):
                bit = self.pin(cell, "A")
            elif kind == "gate":
                bit = self.pin(cell, "CLK")
            else:
                return f"{self.cells[cell]['type']} {cell}"
        return "a loop"


def trace_chain(netlist, index, members):
    """Collects the flops of the chain from scan_in[index] and returns its inversion from scan_in to scan_out."""
    inversions = 0
    bit = netlist.port_bit(f"scan_in[{index}]")
    visited = set()
    while True:
        reached = netlist.scan_loads(bit)
        if not reached:
            last = members[-1] if members else f"scan_in[{index}]"
            raise ChainError(f"broken after {last} ({len(members)} flops): no scan input or scan_out follows")
        if len(reached) > 1:
            names = ", ".join(f"{name}/{pin}" if name != "port" else pin for name, pin, _ in reached[:4])
            raise ChainError(f"forks after {len(members)} flops into {names}")
        name, pin, path_inversions = reached[0]
        inversions += path_inversions
        if name == "port":
            if pin != f"scan_out[{index}]":
                raise ChainError(f"ends at {pin}")
            return inversions % 2
        if netlist.kind(name) == "block":
            raise ChainError(f"enters {name}/{pin}, a block, after {len(members)} flops")
        if name in visited:
            raise ChainError(f"loops back to {name}")
        visited.add(name)
        members.append(name)
        bit, flop_inversion = netlist.flop_output(name)
        inversions += flop_inversion


def trace_through(netlist, index):
    """The block instance and pin that chain index passes through, checked back to scan_out[index]."""
    reached = netlist.scan_loads(netlist.port_bit(f"scan_in[{index}]"))
    if len(reached) != 1 or reached[0][0] == "port" or netlist.kind(reached[0][0]) != "block":
        found = ", ".join(f"{name}/{pin}" for name, pin, _ in reached) or "nothing"
        raise ChainError(f"should enter a block but reaches {found}")
    block, pin, _ = reached[0]
    out_pin = pin.replace("scan_in", "scan_out")
    connections = netlist.cells[block]["connections"]
    match = PORT_BIT.match(out_pin)
    bits = connections.get(match.group("name")) if match else connections.get(out_pin)
    if not bits:
        raise ChainError(f"{block} has no {out_pin}")
    bit = bits[int(match.group("index"))] if match else bits[0]
    back = netlist.scan_loads(bit)
    if len(back) != 1 or back[0][1] != f"scan_out[{index}]":
        found = ", ".join(f"{name}/{pin}" if name != "port" else pin for name, pin, _ in back) or "nothing"
        raise ChainError(f"{block}/{out_pin} reaches {found}, not scan_out[{index}]")
    return block, pin


def first_stages(netlist, path):
    """Scan flops that are the first stage of a wrapper listed in path, by name, with the wrapper of each."""
    try:
        with open(path, encoding="utf-8") as stream:
            wrappers = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    found = {}
    for name in netlist.cells:
        if netlist.kind(name) != "scan":
            continue
        plain = name.replace("\\", "")
        for wrapper in wrappers:
            stage = f"{wrapper}.stage1"
            if plain.startswith(stage) and re.match(r"(\$|\[|$)", plain[len(stage):]):
                found[name] = wrapper
    lost = [wrapper for wrapper in wrappers if wrapper not in found.values()]
    if lost:
        raise InputError(f"synchronizer {lost[0]} has no scan flop named {lost[0]}.stage1")
    return found


def index_list(text):
    indices = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        indices.extend(range(int(first), int(last or first) + 1))
    return indices


def write_wrapper(netlist, top, simulated, clocks, path):
    """A wrapper with one clock, the test controls and the simulated chains; other inputs are held low."""
    lines = [f"module scan_dut (",
             "  input clk,",
             "  input scan_en,",
             "  input test_mode,",
             f"  input [{len(simulated) - 1}:0] scan_in,",
             f"  output [{len(simulated) - 1}:0] scan_out",
             ");"]
    connections = []
    for name, port in netlist.ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            if name in clocks:
                value = "clk"
            elif name in ("scan_en", "test_mode"):
                value = name
            elif name == "scan_in":
                bits = [f"scan_in[{simulated.index(index)}]" if index in simulated else "1'b0"
                        for index in reversed(range(width))]
                lines.append(f"  wire [{width - 1}:0] chain_in = {{{', '.join(bits)}}};")
                value = "chain_in"
            else:
                value = f"{width}'b0"
        elif name == "scan_out":
            lines.append(f"  wire [{width - 1}:0] chain_out;")
            for position, index in enumerate(simulated):
                lines.append(f"  assign scan_out[{position}] = chain_out[{index}];")
            value = "chain_out"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a gate netlist (Yosys JSON) from each scan_in port and check them.")
    parser.add_argument("netlist", help="netlist as written by Yosys write_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", action="append", default=[], metavar="INDEX:CLOCK",
                        help="a chain of this level and the clock port it must stay on, repeatable")
    parser.add_argument("--through", default="", metavar="LIST",
                        help="chains that pass through block instances, for example 0-15")
    parser.add_argument("--synchronizers", required=True,
                        help="paths of the synchronizer wrappers, one a line, as synthesis lists them")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--wrapper", required=True, help="wrapper module for the testbench")
    args = parser.parse_args()

    try:
        expected = {}
        for item in args.chain:
            index, _, clock = item.partition(":")
            expected[int(index)] = clock
        through = index_list(args.through) if args.through else []
        netlist = Netlist(args.netlist, args.top)
        scan_in_width = len(netlist.ports.get("scan_in", {}).get("bits", []))
        if sorted(list(expected) + through) != list(range(scan_in_width)):
            raise InputError(f"the chains named do not match the {scan_in_width} scan_in ports")
        synchronized = first_stages(netlist, args.synchronizers)
    except (InputError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2

    violations = []

    # CLOCKS
    clocks = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind in ("scan", "register"):
            clocks[name] = netlist.clock_of(name)
        if kind == "register":
            violations.append(f"{name} is a {netlist.cells[name]['type']}, which has no scan input")

    # CHAINS OF THIS LEVEL
    table = []
    on_chain = set()
    for index, clock in sorted(expected.items()):
        members = []
        try:
            inversion = trace_chain(netlist, index, members)
            if not members:
                raise ChainError("holds no flop")
        except ChainError as error:
            on_chain.update(members)
            table.append((index, 0, 0))
            violations.append(f"chain {index}: {error}")
            print(f"chain {index}: {error}")
            continue
        on_chain.update(members)
        table.append((index, len(members), inversion))
        print(f"chain {index}: {len(members)} flops, {'inverting' if inversion else 'not inverting'}, "
              f"from {members[0]} to {members[-1]}")

        # Clock and tail
        on_clocks = collections.Counter(clocks[member] for member in members)
        if set(on_clocks) != {clock}:
            mix = ", ".join(f"{count} on {name}" for name, count in on_clocks.most_common())
            violations.append(f"chain {index} should stay on {clock} but has {mix}")
        if members[-1] in synchronized:
            violations.append(f"chain {index} ends on {members[-1]}, the first stage of {synchronized[members[-1]]}")

    # CHAINS THROUGH BLOCKS
    for index in through:
        try:
            block, pin = trace_through(netlist, index)
            print(f"chain {index}: passes through {block}/{pin}")
        except (ChainError, InputError) as error:
            violations.append(f"chain {index}: {error}")
            print(f"chain {index}: {error}")

    # FLOPS ON NO CHAIN
    loose = sorted(name for name in clocks if netlist.kind(name) == "scan" and name not in on_chain)
    if loose:
        violations.append(f"{len(loose)} scan flops are on no chain, for example {', '.join(loose[:3])}")
    print(f"scan flops: {sum(1 for name in clocks if netlist.kind(name) == 'scan')}, on chains {len(on_chain)}, "
          f"on no chain {len(loose)}")

    with open(args.table, "w", encoding="utf-8") as stream:
        for index, length, inversion in table:
            stream.write(f"{index} {length} {inversion}\n")
    write_wrapper(netlist, args.top, [index for index, _, _ in table], set(expected.values()), args.wrapper)

    for violation in violations:
        print(f"violation: {violation}")
    return 1 if violations else 0


if __name__ == "__main__":
    # A netlist the script cannot follow must not read as a violation.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_chains: stopped: {error!r}", file=sys.stderr)
        sys.exit(2)
