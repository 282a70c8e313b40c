import os
import re
import sys
from collections import defaultdict

import odb

TARGET_UTILIZATION = 54.0          # partition utilization, cells and macros over the core
UTILIZATION_TOLERANCE = 1.0        # points, for the core sized from the synthesized netlist
MIN_KEEP_OUT = 1.0                 # um around every macro
MAX_PLAIN_CHANNEL = 12.0           # um between banks at the top
STRIP_ASPECT = 5.0
ASPECT_TOLERANCE = 0.01
BANK_PIN_SOUTH_LIMIT = 1.0 / 3.0   # bank pins lie above this share of the east edge
TOP_LAYER = {"wsf_bank": "M6", "wsf_top": "M7"}
TOP_NORTH_PREFIXES = ("mesh_req_", "snp_", "rcl_ack_")
TOP_SOUTH_PREFIXES = ("llc_rsp_",)
TOP_BANK_SCAN_PREFIXES = ("scan_in[", "scan_out[")   # on the south edge under the bank they reach

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, item, detail):
        status = "ok  " if condition else "FAIL"
        print(f"{status} {item}: {detail}")
        if not condition:
            self.failures.append(item)


# FLOW SETTINGS
def read_settings(level):
    path = os.path.join(ROOT, "flow", level.split("_")[1], "setup.tcl")
    settings = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            match = re.match(r"^set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("macro_halo_x", "macro_halo_y", "signal_layers", "clock_layers"):
        if name not in settings:
            raise ValueError(f"{path} does not set {name}")
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a routing layer: {name}")
    return int(match.group(1))


# NETLIST HELPERS
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    """The input port that clocks a net, through clock gates, buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def first_stage(inst, clock):
    """A flop fed, through buffers and inverters only, by a flop of another clock."""
    net = inst.findITerm("D").getNet()
    for _ in range(16):
        if net is None:
            return False
        source = driver(net)
        if source is None:
            return False
        feeder = source.getInst()
        master = feeder.getMaster().getName()
        if is_scan_flop(feeder):
            return clock_port(feeder.findITerm("CLK").getNet()) != clock
        if not re.match(r"(BUF|INV|HB)", master):
            return False
        net = feeder.findITerm("A").getNet()
    return False


def scan_successors(net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = iterm.getMTerm().getName()
            if is_scan_flop(inst) and name == "SI":
                found.append(("flop", inst))
            elif master.isBlock() and name.startswith("scan_in"):
                found.append(("block", iterm))
            elif re.match(r"(BUF|INV|HB)", master.getName()) and name == "A":
                pending.append(inst.findITerm("Y").getNet())
    return found


def physical_only(master):
    """Fill, tap, end-cap and decap cells, which hold no logic."""
    kind = master.getType()
    return kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP") or master.getName().startswith("DECAP")


# CHECKS
def check_utilization(report, level, block, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    masters = {}
    macro_area = 0.0
    placed_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        masters[master.getName()] = master.getWidth() * master.getHeight() / dbu / dbu
        area = masters[master.getName()]
        if master.isBlock():
            macro_area += area
        elif not physical_only(master):
            placed_area += area
    placed = 100.0 * (placed_area + macro_area) / core_area

    # The core is sized from the synthesized netlist, so its cells are
    # counted from that netlist with the database's cell sizes.
    netlist = sys.argv[3] if len(sys.argv) > 3 else \
        os.path.join(os.path.dirname(os.path.abspath(sys.argv[2])), "synth.v")
    library = {}
    for lib in block.getDb().getLibs():
        for master in lib.getMasters():
            library[master.getName()] = master
    synthesized = 0.0
    counted = 0
    with open(netlist, encoding="utf-8") as stream:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", stream.read(), re.MULTILINE):
            master = library.get(match.group(1))
            if master is None or master.isBlock():
                continue
            synthesized += master.getWidth() * master.getHeight() / dbu / dbu
            counted += 1
    if counted == 0:
        raise ValueError(f"{netlist} has no standard cell instance")
    sized = 100.0 * (synthesized + macro_area) / core_area

    if level == "wsf_bank":
        report.check(abs(sized - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                     f"{sized:.1f}% from the synthesized {counted} cells and the macros over the "
                     f"{core_area:.0f} um2 core (target {TARGET_UTILIZATION}%); {placed:.1f}% placed, "
                     f"without fill and tap cells")
    else:
        print(f"info utilization: {placed:.1f}% placed without fill and tap cells, {sized:.1f}% synthesized, "
              f"banks counted as macros")


def check_keep_outs(report, block, dbu, settings):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    report.check(min(halo_x, halo_y) >= MIN_KEEP_OUT, "keep-out setting",
                 f"halo {halo_x} x {halo_y} um against at least {MIN_KEEP_OUT} um")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    zones = []
    for macro in macros:
        box = macro.getBBox()
        zones.append((macro.getName(), box.xMin() - halo_x * dbu, box.yMin() - halo_y * dbu,
                      box.xMax() + halo_x * dbu, box.yMax() + halo_y * dbu))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} by {name}")
                break
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                rows.append(f"{row.getName()} by {name}")
                break
    report.check(not intruders and not rows, "keep-outs",
                 f"{len(macros)} macros, {len(intruders)} cells and {len(rows)} rows inside a keep-out"
                 + (f" (first: {(intruders + rows)[0]})" if intruders or rows else ""))


def pin_boxes(block):
    boxes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            boxes[bterm.getName()] = None
            continue
        boxes[bterm.getName()] = pins[0].getBBox()
    return boxes


def edge_of(box, die):
    if box.xMax() >= die.xMax():
        return "east"
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_bank_pins(report, block):
    die = block.getDieArea()
    limit = die.yMin() + BANK_PIN_SOUTH_LIMIT * die.dy()
    wrong = []
    boxes = pin_boxes(block)
    for name, box in sorted(boxes.items()):
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(box, die)
        if name == "core_clk":
            if edge != "north":
                wrong.append(f"{name} on {edge}")
        elif edge != "east" or box.yMin() < limit:
            wrong.append(f"{name} on {edge} at y {box.yMin() / 1000:.2f}")
    report.check(not wrong, "pin sides",
                 f"{len(boxes)} pins; signals on the east edge above {limit / 1000:.1f} um, clock north"
                 + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))


def bank_instances(block):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "wsf_bank"]
    return sorted(banks, key=lambda inst: inst.getBBox().xMin())


def port_bank(bterm):
    """The bank instance that a port reaches through buffers and inverters, or None."""
    pending = [bterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName() == "wsf_bank":
                return inst
            if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                pending.append(inst.findITerm("A").getNet())
                pending.append(inst.findITerm("Y").getNet())
    return None


def check_top_pins(report, block, banks):
    die = block.getDieArea()
    centre_west = banks[1].getBBox().xMax()
    centre_east = banks[2].getBBox().xMin()
    wrong = []
    boxes = pin_boxes(block)
    for name, box in sorted(boxes.items()):
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(box, die)
        over_centre = box.xMin() >= centre_west and box.xMax() <= centre_east
        bank = port_bank(block.findBTerm(name)) if name.startswith(TOP_BANK_SCAN_PREFIXES) else None
        if name.startswith(TOP_NORTH_PREFIXES):
            good = edge == "north" and over_centre
        elif name.startswith(TOP_SOUTH_PREFIXES):
            good = edge == "south" and over_centre
        elif bank is not None:
            good = edge == "south" and bank.getBBox().xMin() <= box.xMin() and box.xMax() <= bank.getBBox().xMax()
        else:
            good = edge == "west"
        if not good:
            wrong.append(f"{name} on {edge} at ({box.xMin() / 1000:.2f}, {box.yMin() / 1000:.2f})")
    report.check(not wrong, "pin sides",
                 f"{len(boxes)} pins; mesh north and LLC south over the centre column, bank scan ports south "
                 f"under their bank, the rest west"
                 + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))


def check_bank_macros(report, block, dbu):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
                    key=lambda inst: inst.getBBox().xMin())
    orientations = [inst.getOrient() for inst in macros]
    facing = len(macros) == 4 and orientations == ["MY", "R0", "MY", "R0"]
    channels = []
    if len(macros) == 4:
        for west, east in ((macros[0], macros[1]), (macros[2], macros[3])):
            channels.append((east.getBBox().xMin() - west.getBBox().xMax()) / dbu)
        facing = facing and min(channels) > 0
    report.check(facing, "macro orientation",
                 f"{len(macros)} arrays west to east {' '.join(orientations)}, two facing pairs needed"
                 + (f", pin channels {channels[0]:.1f} and {channels[1]:.1f} um" if channels else ""))


def check_top_macros(report, block, dbu, banks):
    names = [inst.getName() for inst in banks]
    orientations = [inst.getOrient() for inst in banks]
    ordered = names == sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                                        for part in re.split(r"(\d+)", name)])
    report.check(len(banks) == 4 and orientations == ["R0", "R0", "MY", "MY"] and ordered,
                 "macro orientation", f"banks west to east {' '.join(names)}: {' '.join(orientations)}")

    die = block.getDieArea()
    gaps = [(banks[i + 1].getBBox().xMin() - banks[i].getBBox().xMax()) / dbu for i in range(3)]
    plain = [gaps[0], gaps[2]]
    report.check(all(0 < gap <= MAX_PLAIN_CHANNEL for gap in plain), "plain channels",
                 f"{plain[0]:.2f} and {plain[1]:.2f} um between the outer and inner banks, "
                 f"at most {MAX_PLAIN_CHANNEL} um; centre column {gaps[1]:.2f} um")
    north = (block.getCoreArea().yMax() - max(inst.getBBox().yMax() for inst in banks)) / dbu
    print(f"info north channel: {north:.2f} um between the banks and the core's north edge")
    aspect = die.dx() / die.dy()
    report.check(abs(aspect / STRIP_ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
                 f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.3f}:1 against {STRIP_ASPECT}:1")


def check_layers(report, level, block, tech, settings):
    top = layer_number(TOP_LAYER[level])
    signal = [layer_number(name) for name in settings["signal_layers"].split("-")]
    clock = [layer_number(name) for name in settings["clock_layers"].split("-")]
    report.check(max(signal + clock) <= top and min(signal + clock) >= 1, "routing layer setting",
                 f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
                 f"top layer {TOP_LAYER[level]}")
    layer = block.getMaxRoutingLayer()
    if layer <= 0:
        raise ValueError("the database holds no routing layer setting (set_routing_layers)")
    routing = [entry for entry in tech.getLayers() if entry.getType() == "ROUTING"]
    held = routing[layer - 1].getName()
    report.check(layer <= top, "routing layers in the database", f"signals up to {held}")

    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > top:
                    above.append(bterm.getName())
    wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            current = decoder.getLayer()
            if current is not None and current.getType() == "ROUTING" and layer_number(current.getName()) > top:
                wires += 1
                break
    report.check(not above and wires == 0, "signal layers used",
                 f"{len(above)} pins and {wires} routed nets above {TOP_LAYER[level]}")


def check_scan(report, level, block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|SDFL|DHL|DLL)", inst.getMaster().getName())]
    report.check(not plain, "scan flops", f"{len(flops)} SDFH flops, {len(plain)} registers without scan")

    clocks = {inst.getName(): clock_port(inst.findITerm("CLK").getNet()) for inst in flops}
    on_chain = defaultdict(int)
    problems = []
    chains = 0
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        index = int(match.group(1))
        expected_out = f"scan_out[{index}]"
        net = bterm.getNet()
        members = []
        ending = None
        for _ in range(len(flops) + 2):
            reached = scan_successors(net) if net is not None else []
            if len(reached) != 1:
                problems.append(f"chain {index} branches or breaks after {len(members)} flops "
                                f"({len(reached)} successors)")
                break
            kind, item = reached[0]
            if kind == "port":
                ending = item.getName()
                break
            if kind == "block":
                ending = "block"
                break
            members.append(item)
            on_chain[item.getName()] += 1
            net = item.findITerm("QN").getNet()
        if ending is None:
            continue
        chains += 1
        if ending == "block":
            continue
        if ending != expected_out:
            problems.append(f"chain {index} ends at {ending}")
        if not members:
            problems.append(f"chain {index} holds no flop")
            continue
        domain = {clocks[inst.getName()] for inst in members}
        if len(domain) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(str(clock) for clock in domain)}")
        elif first_stage(members[-1], domain.pop()):
            problems.append(f"chain {index} ends on synchronizer first stage {members[-1].getName()}")
    missing = [inst.getName() for inst in flops if on_chain[inst.getName()] != 1]
    if missing:
        problems.append(f"{len(missing)} flops on no chain or on several, first {missing[0]}")
    report.check(chains > 0 and not problems, "scan chains",
                 f"{chains} chains over {len(flops)} flops"
                 + (f"; {problems[0]}" if problems else "") + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else ""))


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in TOP_LAYER:
        print("usage: openroad -python -exit scripts/check_floorplan.py wsf_bank|wsf_top DATABASE [NETLIST]")
        return 2
    level, path = sys.argv[1], sys.argv[2]
    if not os.path.isfile(path):
        print(f"FAIL input: {path} does not exist")
        return 2
    settings = read_settings(level)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL input: {path} holds no design")
        return 2
    block = chip.getBlock()
    if block.getName() != level:
        print(f"FAIL input: {path} holds {block.getName()}, not {level}")
        return 2
    dbu = block.getDbUnitsPerMicron()
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        print(f"FAIL input: {len(unplaced)} instances are not placed, first {unplaced[0]}")
        return 1

    report = Report()
    check_utilization(report, level, block, dbu)
    check_keep_outs(report, block, dbu, settings)
    if level == "wsf_bank":
        check_bank_pins(report, block)
        check_bank_macros(report, block, dbu)
    else:
        banks = bank_instances(block)
        if len(banks) != 4:
            print(f"FAIL input: {len(banks)} wsf_bank instances, expected 4")
            return 1
        check_top_pins(report, block, banks)
        check_top_macros(report, block, dbu, banks)
    check_layers(report, level, block, db.getTech(), settings)
    check_scan(report, level, block)

    if report.failures:
        print(f"check_floorplan {level}: FAIL ({', '.join(report.failures)})")
        return 1
    print(f"check_floorplan {level}: PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL input: {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
