#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
import textwrap
import tkinter

CORNERS = ("slow", "typical", "fast")
REVISIONS = ("870", "900")
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"


class Constraints:
    """Runs an SDC in a plain Tcl interpreter whose SDC commands only record the port delays."""

    def __init__(self, ports):
        self.ports = ports
        self.clock_ports = set()
        self.periods = {}
        self.input_delays = {}
        self.output_delays = {}

        self.tcl = tkinter.Tcl()
        commands = {
            "create_clock": self.create_clock,
            "get_ports": self.get_ports,
            "all_inputs": lambda *args: self.all_ports("input", "-no_clocks" in args),
            "all_outputs": lambda *args: self.all_ports("output", False),
            "at_mean_arrival": lambda clock: "-clock " + clock,
            "set_input_delay": lambda *args: self.port_delay(self.input_delays, args),
            "set_output_delay": lambda *args: self.port_delay(self.output_delays, args),
        }
        for name, command in commands.items():
            self.tcl.createcommand(name, command)

        # Everything else in an SDC (uncertainty, derates, drivers, loads, case analysis) leaves the budgets alone,
        # and the sign-off helper is replaced by at_mean_arrival above.
        self.tcl.eval("proc unknown {args} {}")
        self.tcl.eval("rename source tcl_source")
        self.tcl.eval("proc source {file} { if {$file ne {%s}} { uplevel #0 [list tcl_source $file] } }" % SIGNOFF_SDC)

    def read(self, path):
        self.tcl.eval("tcl_source {%s}" % path)

    def words(self, text):
        return list(self.tcl.splitlist(text))

    def create_clock(self, *args):
        words = list(args)
        name = words[words.index("-name") + 1]
        self.periods[name] = float(words[words.index("-period") + 1])
        self.clock_ports.update(self.words(words[-1]))
        return name

    def get_ports(self, *args):
        patterns = self.words(args[-1])
        # Bus brackets in a port pattern are literal, as in the timer.
        return [port for port in self.ports
                if any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns)]

    def all_ports(self, direction, no_clocks):
        return [port for port, way in self.ports.items()
                if way == direction and not (no_clocks and port in self.clock_ports)]

    def port_delay(self, delays, args):
        words = list(args)
        sides = [side for side in ("max", "min") if "-" + side in words] or ["max", "min"]
        clock = words[words.index("-clock") + 1]
        for flag in ("-clock", "-reference_pin"):
            if flag in words:
                del words[words.index(flag):words.index(flag) + 2]
        values = [word for word in words if not word.startswith("-")]
        delay, targets = float(values[0]), values[1]
        for port in self.words(targets):
            for side in sides:
                delays.setdefault(port, {})[side] = (clock, delay)


def liberty_ports(path):
    """Directions of the ports in a bank view, and the clock tree latency at clk, by timing type."""
    text = open(path).read()
    ports = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        if name not in ("VDD", "VSS"):
            ports[name] = direction
    latency = {}
    for kind, rise, fall in re.findall(r'timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*'
                                       r'values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\)',
                                       text):
        latency[kind] = (float(rise), float(fall))
    return ports, latency


def boundary_slacks(paths):
    """The worst setup and hold slack of each port over the boundary reports of flat timing."""
    worst = {}
    labels = []
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"{path}: no boundary report, which flat timing writes")
        with open(path) as report:
            lines = report.read().splitlines()
        if len(lines) < 3 or not lines[0].startswith("# flat "):
            sys.exit(f"{path}: not a boundary report of flat timing")
        labels.append(lines[0][2:].split(":")[0].removeprefix("flat "))
        for line in lines[2:]:
            port, _, setup, _, hold, _ = line.split()
            entry = worst.setdefault(port, {"setup": None, "hold": None})
            for side, figure in (("setup", setup), ("hold", hold)):
                value = float(figure)
                if not math.isinf(value):
                    entry[side] = value if entry[side] is None else min(entry[side], value)
    return worst, labels


def bus_groups(ports):
    """Ports grouped by bus and sorted by name, each as (label, bits)."""
    groups = {}
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base = match.group(1) if match else port
        groups.setdefault(base, []).append((int(match.group(2)) if match else None, port))
    for base in sorted(groups):
        bits = groups[base]
        indices = [index for index, _ in bits if index is not None]
        label = f"{base}[{max(indices)}:{min(indices)}]" if indices else base
        yield label, [port for _, port in bits]


def budget_cell(constraints, port, delays_of):
    if constraints is None:
        return "-"
    entry = delays_of(constraints).get(port, {}).get("max")
    if entry is None:
        return "none"
    clock, delay = entry
    return f"{delay:.1f} ps ({100 * delay / constraints.periods[clock]:.0f}%)"


def slack_cell(slacks, bits, side):
    if slacks is None:
        return "-"
    figures = [slacks[bit][side] for bit in bits if bit in slacks and slacks[bit][side] is not None]
    return f"{min(figures):.1f}" if figures else "no path"


def table(title, rows, header):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Print the bank port budget tables of the integration notes.")
    for revision in REVISIONS:
        parser.add_argument(f"--sdc-{revision}", required=revision == "870",
                            help="functional SDC of the bank; a 900 MHz file that does not exist yet is shown as such")
        parser.add_argument(f"--lib-{revision}", required=revision == "870",
                            help="bank Liberty view with {corner} in its name (slow must exist)")
        parser.add_argument(f"--boundary-{revision}", nargs="*", default=[],
                            help="boundary reports of flat timing")
    args = parser.parse_args()

    views = {}
    for revision in REVISIONS:
        pattern = getattr(args, f"lib_{revision}")
        if pattern is None:
            continue
        found = {corner: pattern.replace("{corner}", corner) for corner in CORNERS}
        found = {corner: path for corner, path in found.items() if os.path.isfile(path)}
        if "slow" not in found:
            sys.exit(f"{pattern.replace('{corner}', 'slow')}: the slow view of the bank cannot be read")
        views[revision] = {corner: liberty_ports(path) for corner, path in found.items()}
    ports = views["870"]["slow"][0]

    constraints = {}
    for revision in REVISIONS:
        path = getattr(args, f"sdc_{revision}")
        if path is None or not os.path.isfile(path):
            if revision == "870":
                sys.exit(f"{path}: the bank SDC cannot be read")
            constraints[revision] = None
            continue
        constraints[revision] = Constraints(ports)
        constraints[revision].read(path)
        if "clk" not in constraints[revision].periods:
            sys.exit(f"{path}: no clk is created")

    slacks = {}
    labels = []
    for revision in REVISIONS:
        reports = getattr(args, f"boundary_{revision}")
        slacks[revision], found = boundary_slacks(reports) if reports else (None, [])
        if slacks[revision] is not None:
            missing = sorted(set(ports) - set(slacks[revision]))
            if missing:
                sys.exit(f"the boundary reports of {revision} MHz miss {len(missing)} bank ports, {missing[0]} first")
        if found:
            labels.append(f"{revision} MHz: {', '.join(found)}")

    sources = [getattr(args, f"sdc_{revision}") for revision in REVISIONS if constraints[revision] is not None]
    lines = [textwrap.fill(
        f"The tables below are generated by ``scripts/port_budgets.py`` from the bank's functional constraints "
        f"({', '.join(f'``{source}``' for source in sources)}), its Liberty views and the boundary reports of flat "
        f"timing ({'; '.join(labels) if labels else 'none yet'}). A delay is the part of the ``clk`` period that the "
        f"top uses outside the bank. A slack is the worst over the eight bank copies and every bit of the group, in "
        f"ps, and \"no path\" marks a port that no timed path crosses in this mode.", 120, break_on_hyphens=False),
        "",
    ]
    for revision in REVISIONS:
        if constraints[revision] is None:
            lines += [textwrap.fill(f"The {revision} MHz bank SDC (``{getattr(args, f'sdc_{revision}')}``) does not "
                                    f"exist yet.", 120), ""]

    header = ["Ports"] + [f"Delay, {revision} MHz" for revision in REVISIONS] + \
        [f"{side.capitalize()} slack, {revision} MHz" for revision in REVISIONS for side in ("setup", "hold")]
    for direction, delays_of in (("input", lambda sdc: sdc.input_delays), ("output", lambda sdc: sdc.output_delays)):
        rows = []
        for label, bits in bus_groups([port for port, way in ports.items() if way == direction]):
            cells = {revision: {budget_cell(constraints[revision], bit, delays_of) for bit in bits}
                     for revision in REVISIONS}
            if any(len(values) > 1 for values in cells.values()):
                sys.exit(f"{label}: its bits have different budgets, so it cannot be one row")
            if all(values == {"none"} for revision, values in cells.items() if constraints[revision] is not None):
                continue
            rows.append([f"``{label}``"] + [cells[revision].pop() for revision in REVISIONS] +
                        [slack_cell(slacks[revision], bits, side) for revision in REVISIONS
                         for side in ("setup", "hold")])
        lines += table(f"Bank {direction}s", rows, header)

    rows = []
    for revision in REVISIONS:
        if revision not in views:
            continue
        cells = []
        for corner in CORNERS:
            latency = views[revision].get(corner, (None, {}))[1]
            if "min" in latency and "max" in latency:
                cells.append(f"{min(latency['min']):.1f} to {max(latency['max']):.1f}")
            else:
                cells.append("-")
        rows.append([f"{revision} MHz"] + cells)
    lines += table("Clock latency at clk in the bank views (ps)", rows, ["Revision"] + list(CORNERS))
    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    main()
