#!/usr/bin/env python3
import os
import re
import sys

if len(sys.argv) != 2 or sys.argv[1].startswith("-"):
    sys.exit("usage: check_floorplan.py PLACED_ODB")

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = ["flow/ptr_bank/floorplan.mk", "flow/ptr_bank/place.mk"]

UTILIZATION = 52.0
# Placement adds port and repair buffers to the synthesized area that the outline was sized from.
UTILIZATION_SPREAD = 3.0
SRAMS = {"fakeregfile_128x64": 8, "fakeram_256x64": 2}
CHAINS = 4
LAYERS = ["M1", "M2", "M3", "M4", "M5"]
PIN_LAYER = "M5"
PLACED = ("PLACED", "FIRM", "LOCKED")


def read_settings():
    settings = {}
    for name in SETTINGS:
        with open(os.path.join(ROOT, name)) as file:
            for line in file:
                match = re.match(r"export\s+(\w+)\s*=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def check_settings(settings, failures):
    if settings.get("MAX_ROUTING_LAYER") != LAYERS[-1]:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {LAYERS[-1]}")
    if settings.get("MIN_ROUTING_LAYER") not in LAYERS:
        failures.append(f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')} is outside {LAYERS}")
    if settings.get("IO_PLACER_V") != PIN_LAYER:
        failures.append(f"IO_PLACER_V is {settings.get('IO_PLACER_V')}, not {PIN_LAYER}")


def check_utilization(block, failures):
    core = block.getCoreArea()
    used = sum(box_area(inst.getBBox()) for inst in block.getInsts()
               if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"))
    utilization = 100.0 * used / box_area(core)
    print(f"utilization {utilization:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_SPREAD:
        failures.append(f"utilization {utilization:.1f}% is not within {UTILIZATION_SPREAD} points of {UTILIZATION}%")


def check_macros(block, settings, failures):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    if counts != SRAMS:
        failures.append(f"SRAMs {counts}, expected {SRAMS}")

    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * block.getDbUnitsPerMicron())
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        west = (box.xMin() + box.xMax()) / 2 < middle
        sub_bank = re.search(r"g_sub_bank\\?\[(\d)\\?\]", name)
        if sub_bank and (sub_bank.group(1) == "0") != west:
            failures.append(f"{name} stands on the wrong side")

        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        facing_east = pin_x > (box.xMin() + box.xMax()) / 2
        outer_edge = box.xMin() == block.getCoreArea().xMin() if west else box.xMax() == block.getCoreArea().xMax()
        if facing_east != west or not outer_edge:
            failures.append(f"{name} ({inst.getOrient()}) does not face the logic from the core edge")

        keep_out = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        for cell in cells:
            if cell.getPlacementStatus() in PLACED and overlap(keep_out, cell.getBBox()):
                failures.append(f"{cell.getName()} lies in the keep-out of {name}")
    print(f"{len(macros)} SRAMs checked")


def overlap(first, second):
    return min(first.xMax(), second.xMax()) > max(first.xMin(), second.xMin()) and \
        min(first.yMax(), second.yMax()) > max(first.yMin(), second.yMin())


def check_pins(block, failures):
    die = block.getDieArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    middle = (die.xMin() + die.xMax()) / 2
    west = max([box.xMax() for box in macros if box.xMax() < middle], default=die.xMin())
    east = min([box.xMin() for box in macros if box.xMin() > middle], default=die.xMax())
    count = 0
    for term in block.getBTerms():
        if term.getSigType() != "SIGNAL":
            continue
        count += 1
        pins = term.getBPins()
        if not pins or pins[0].getPlacementStatus() not in PLACED:
            failures.append(f"pin {term.getName()} is not placed")
            continue
        for shape in pins[0].getBoxes():
            layer = shape.getTechLayer().getName()
            if layer != PIN_LAYER or shape.yMin() != die.yMin() or shape.xMin() < west or shape.xMax() > east:
                failures.append(f"pin {term.getName()} on {layer} at "
                                f"({microns(block, shape.xMin()):.3f}, {microns(block, shape.yMin()):.3f}) "
                                "is not on the spine edge between the SRAM columns")
    print(f"{count} signal pins checked")


def check_layers(block, failures):
    allowed = set(LAYERS)
    for net in block.getNets():
        for swire in net.getSWires():
            layers = {shape.getTechLayer().getName() for shape in swire.getWires() if not shape.isVia()}
            for layer in sorted(layers - allowed):
                failures.append(f"{net.getName()} has wires on {layer}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() not in allowed:
                    failures.append(f"pin {term.getName()} uses {shape.getTechLayer().getName()}")


def reached_loads(net, seen=None):
    """SI pins and scan outputs that a net reaches, through any buffers or inverters that repair added."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    loads = [("port", term.getName()) for term in net.getBTerms() if term.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            loads.append(("flop", inst))
        elif re.match(r"(BUF|INV|HB)", master):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    loads.extend(reached_loads(output.getNet(), seen))
    return loads


def check_chains(block, failures):
    flops = [inst for inst in block.getInsts() if re.match(r"(SDF|DFF|DHL|DLL)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, for example {plain[0]}")

    enable = block.findBTerm("scan_en").getNet()
    enable_loads = set()
    pending = [enable]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if iterm.isInputSignal() and re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName()):
                pending.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
            elif iterm.getMTerm().getName() == "SE":
                enable_loads.add(iterm.getInst().getName())
    loose = [inst.getName() for inst in flops if inst.getName() not in enable_loads]
    if loose:
        failures.append(f"{len(loose)} scan flops have SE off scan_en, for example {loose[0]}")

    stitched = set()
    lengths = []
    for chain in range(CHAINS):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        last = None
        while True:
            loads = reached_loads(net)
            if len(loads) != 1:
                failures.append(f"chain {chain} forks or breaks after {length} flops")
                break
            kind, load = loads[0]
            if kind == "port":
                if load != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends on {load}")
                break
            if load.getName() in stitched:
                failures.append(f"chain {chain} loops at {load.getName()}")
                break
            stitched.add(load.getName())
            length += 1
            last = load
            net = load.findITerm("QN").getNet()
        if last is not None and re.search(r"reset_sync.*stage\\?\[0\\?\]", last.getName()):
            failures.append(f"chain {chain} ends on a synchronizer's first stage {last.getName()}")
        lengths.append(length)
    print(f"chain lengths {lengths}")
    if len(stitched) != len(flops):
        failures.append(f"{len(flops) - len(stitched)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are unbalanced: {lengths}")


def main():
    database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    if database is None:
        sys.exit(f"cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    settings = read_settings()
    failures = []

    check_settings(settings, failures)
    check_utilization(block, failures)
    check_macros(block, settings, failures)
    check_pins(block, failures)
    check_layers(block, failures)
    check_chains(block, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} problems in {sys.argv[1]}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
