#!/usr/bin/env python3
import argparse
import re
import sys

MAX_CHANNEL_UM = 12.0
EDGE_UM = 0.5
TOP_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
WEST_PORTS = r"(ord[01]_|dec[01]_|clk$|axi_clk$|rst_n$|axi_rst_n$|scan_)"
NORTH_PORTS = r"exe_"
SOUTH_PORTS = r"(s_axi_|sts_)"


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL the DEF has no {section} section")
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    banks = {}
    masters = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        masters[fields[1]] = fields[2]
        match = re.match(r"- (\S+) ptr_bank .*\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
        if match:
            name, x, y, orientation = match.groups()
            banks[name] = (float(x) / scale, float(y) / scale, orientation)

    pins = {}
    for statement in statements(text, "PINS"):
        if "USE SIGNAL" not in statement:
            continue
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        pins[name] = (float(place.group(1)) / scale, float(place.group(2)) / scale, layers) if place else None

    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    return die, banks, pins, masters, nets, routed_layers


def bank_outline(path):
    match = re.search(r"MACRO ptr_bank.*?SIZE (\S+) BY (\S+) ;", open(path).read(), re.S)
    if not match:
        raise SystemExit(f"FAIL {path} has no outline of ptr_bank")
    return float(match.group(1)), float(match.group(2))


def next_in_chain(nets, net_of, masters, net, stop):
    """From a net, through any repair buffers, to the stop pin or to the one SI pin that the net drives."""
    seen, queue, found = {net}, [net], []
    while queue:
        current = queue.pop()
        for inst, pin in nets[current]:
            if (inst, pin) == stop:
                return "stop"
            if pin == "SI":
                found.append(inst)
            elif pin == "A" and re.match(r"(BUF|HB)", masters.get(inst, "")):
                following = net_of.get((inst, "Y"))
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
    return found[0] if len(found) == 1 else None


def chain_of(nets, net_of, masters, start, stop):
    """Count the scan flops from start to stop, following SI to QN; None where the chain breaks or forks."""
    net = net_of.get(start)
    count = 0
    while net is not None and count <= len(nets):
        following = next_in_chain(nets, net_of, masters, net, stop)
        if following == "stop":
            return count
        if following is None:
            return None
        net = net_of.get((following, "QN"))
        count += 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Floorplan, pin and scan targets of the placed ptr_top.")
    parser.add_argument("--config", required=True, help="flow/ptr_top/config.mk")
    parser.add_argument("--lef", required=True, help="abstract of ptr_bank")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of ptr_top")
    args = parser.parse_args()

    failures = []
    settings = read_settings(args.config)
    bank_width, bank_height = bank_outline(args.lef)
    die, banks, pins, masters, nets, routed_layers = read_def(args.def_file)

    # ROUTING LAYERS
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    allowed = LAYERS[: LAYERS.index(TOP_LAYER) + 1]
    for layer in sorted(routed_layers - set(allowed)):
        failures.append(f"signal wiring on {layer}, above {TOP_LAYER}")
    for name, pin in pins.items():
        if pin and not set(pin[2]) <= set(allowed):
            failures.append(f"pin {name} lies on {pin[2]}, above {TOP_LAYER}")

    # BANK ROWS
    # The north row keeps the master's orientation (pins on its south edge), the south row is mirrored about X.
    expected = [f"u_bank{index}" for index in range(8)]
    if sorted(banks) != expected:
        failures.append(f"bank instances are {sorted(banks)}, not u_bank0 to u_bank7")
        return report(failures)
    north = [banks[f"u_bank{index}"] for index in range(4)]
    south = [banks[f"u_bank{index}"] for index in range(4, 8)]
    for row, orientation, label in ((north, "N", "north"), (south, "FS", "south")):
        if len({y for x, y, o in row}) != 1:
            failures.append(f"the {label} row is not aligned")
        for index, (x, y, o) in enumerate(row):
            if o != orientation:
                failures.append(f"{label} bank {index} has orientation {o}, not {orientation}")
        for (x, y, o), (next_x, next_y, next_o) in zip(row, row[1:]):
            channel = next_x - x - bank_width
            if channel <= 0 or channel > MAX_CHANNEL_UM:
                failures.append(f"{label} row has a channel of {channel:.3f} um (allowed 0 to {MAX_CHANNEL_UM})")
    spine_bottom = south[0][1] + bank_height
    spine_top = north[0][1]
    if spine_top <= spine_bottom:
        failures.append("the rows leave no spine between them")
    center_north = (north[1][0] + bank_width, north[2][0])
    center_south = (south[1][0] + bank_width, south[2][0])

    # PIN SIDES
    # Order, decision, clock, reset and test pins on the west edge at the spine, report pins on the north edge
    # and AXI and status pins on the south edge, each above or below the center channel.
    for name, pin in sorted(pins.items()):
        if pin is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y, layers = pin
        if re.match(WEST_PORTS, name):
            if x - die[0] > EDGE_UM or not spine_bottom <= y <= spine_top:
                failures.append(f"pin {name} at ({x}, {y}) is not on the west edge beside the spine")
        elif re.match(NORTH_PORTS, name):
            if die[3] - y > EDGE_UM or not center_north[0] <= x <= center_north[1]:
                failures.append(f"pin {name} at ({x}, {y}) is not on the north edge above the center channel")
        elif re.match(SOUTH_PORTS, name):
            if y - die[1] > EDGE_UM or not center_south[0] <= x <= center_south[1]:
                failures.append(f"pin {name} at ({x}, {y}) is not on the south edge below the center channel")
        else:
            failures.append(f"pin {name} has no assigned side")

    # SCAN CHAINS
    # Chain k runs from scan_in[k] into the four chains of u_bank{k}, then through top flops out at scan_out[k].
    net_of = {pin: name for name, members in nets.items() for pin in members}
    for chain in range(8):
        bank = f"u_bank{chain}"
        for part in range(4):
            source = (bank, f"scan_out[{part - 1}]") if part else ("PIN", f"scan_in[{chain}]")
            if chain_of(nets, net_of, masters, source, (bank, f"scan_in[{part}]")) != 0:
                failures.append(f"{source[0]}/{source[1]} does not drive {bank}/scan_in[{part}] directly")
        flops = chain_of(nets, net_of, masters, (bank, "scan_out[3]"), ("PIN", f"scan_out[{chain}]"))
        if flops is None:
            failures.append(f"{bank}/scan_out[3] does not reach scan_out[{chain}] through SI and QN")
        elif flops == 0:
            failures.append(f"chain {chain} has no top flops")
        else:
            print(f"chain {chain}: the four chains of {bank}, then {flops} top flops")
    return report(failures)


def report(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    print("top floorplan check: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
