#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MEASURE = os.path.join(ROOT, "scripts", "check_targets.tcl")
THREADS = 2

# TARGETS
UTILIZATION = 52.0
# The outline was sized from the synthesized area, and the tree and repair add cells to it.
UTILIZATION_SPREAD = 3.0
MAX_CHANNEL_UM = 12.0
MAX_SLVT_SHARE = 28.0
BANK_INSERTION_PS = 200.0
# About 200 ps is read as 160 to 240 ps. The top balances to the insertion the bank really has, so the band only
# keeps the delay that the top's tree must add near what was planned for it.
BANK_INSERTION_SPREAD = 0.2
MAX_SKEW_PS = 30.0
# The standard cells' slew limit at SS, which the bank's input pins must meet as well.
BANK_INPUT_SLEW_PS = 320.0
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
# The bank's insertion is measured as its timing views are written, from an ideal edge at its clock pin, because
# the top drives that pin from its own tree and not from the port driver of the bank's constraints.
BANK_VIEW_SDC = ["flow/handoff/ptr_bank_views.sdc"]


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {self.name}: {message}")

    def note(self, message):
        print(f"{self.name}: {message}")

    def finish(self):
        verdict = "FAIL" if self.failures else "PASS"
        print(f"check-targets {self.name}: {verdict}")
        return 1 if self.failures else 0


def read_modes(check, path):
    if not os.path.isfile(os.path.join(ROOT, path)):
        check.fail(f"the sign-off configuration {path} does not exist")
        return None
    with open(os.path.join(ROOT, path), "rb") as file:
        config = tomllib.load(file)
    return [(mode["name"], mode["sdc"]) for mode in config["mode"]]


def commands(path):
    """Tcl commands of an SDC with continuations joined and comments dropped."""
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def sourced_file(command, path):
    """The file that a source command reads, or None where the script cannot tell."""
    beside = re.fullmatch(r"source\s+\[file join \[file dirname \[info script\]\]\s+([^\s\[\]]+)\]", command)
    if beside:
        return os.path.join(os.path.dirname(path), beside.group(1))
    plain = re.fullmatch(r"source\s+([^\s\[\]$]+)", command)
    if plain:
        return os.path.join(ROOT, plain.group(1))
    return None


def clock_path_limits(path, check, seen=None):
    """Every set_max_transition -clock_path value in an SDC and in the project files it sources, in ps."""
    seen = seen if seen is not None else set()
    if path in seen:
        return []
    seen.add(path)
    if not os.path.isfile(path):
        check.fail(f"{os.path.relpath(path, ROOT)} does not exist, so its clock-path limits cannot be read")
        return []
    limits = []
    for command in commands(path):
        try:
            words = shlex.split(command, posix=False)
        except ValueError:
            words = command.split()
        # The 900 MHz SDCs source the 870 MHz ones from their own folder. Files outside the project, such as the
        # sign-off tool's SDC procedures, are not read.
        if words[0] == "source":
            sourced = sourced_file(command, path)
            if sourced is None:
                check.fail(f"cannot tell which file '{command}' in {os.path.relpath(path, ROOT)} reads")
            elif os.path.realpath(sourced).startswith(os.path.realpath(ROOT) + os.sep):
                limits.extend(clock_path_limits(os.path.realpath(sourced), check, seen))
        if words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if not word.startswith("-")]
        try:
            limits.append(float(values[0]))
        except (IndexError, ValueError):
            check.fail(f"cannot read the limit of '{command}' in {os.path.relpath(path, ROOT)}")
    return limits


def measure(check, level, corner, sdc, parts, odb, spef, bank_lib=None, slew_limit=None):
    """One OpenROAD session on one corner and mode; returns its report lines split into words."""
    environment = dict(os.environ)
    flow_home = environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "CHECK_LEVEL": level,
        "CHECK_CORNER": corner,
        "CHECK_SDC": " ".join(os.path.join(ROOT, name) for name in sdc),
        "CHECK_PARTS": " ".join(parts),
        "CHECK_ODB": odb,
        "CHECK_SPEF": spef.replace("{corner}", CORNERS[corner]) if spef else "",
        "PROJECT_ROOT": ROOT,
        "PLATFORM_DIR": os.path.join(flow_home, "platforms", "asap7"),
        "TMPDIR": "/tmp",
    })
    if bank_lib:
        environment["CHECK_BANK_LIB"] = bank_lib.replace("{corner}", corner)
    if slew_limit is not None:
        environment["CHECK_CLOCK_SLEW_LIMIT"] = str(slew_limit)
    environment["CHECK_BANK_INPUT_SLEW_LIMIT"] = str(BANK_INPUT_SLEW_PS)

    for path in [environment.get(name) for name in ("CHECK_ODB", "CHECK_SPEF", "CHECK_BANK_LIB")] + sdc:
        if path and not os.path.isfile(os.path.join(ROOT, path)):
            check.fail(f"{path} does not exist")
            return None

    command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", MEASURE]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    lines = [line.split() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or ["measured", level, corner] not in lines:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line or "Error" in line]
        check.fail(f"the {corner} session on {odb} did not finish: {errors[-1] if errors else 'no error printed'}")
        return None
    return lines


def field(check, lines, key, count, label=None):
    found = [line for line in lines if line[0] == key and (label is None or line[1:2] == [label])]
    start = 1 if label is None else 2
    try:
        numbers = [float(word) for word in found[0][start:start + count]]
        if len(numbers) == count:
            return numbers
    except (IndexError, ValueError):
        pass
    check.fail(f"no readable '{key}{' ' + label if label else ''}' line in the report")
    return None


def judge_floorplan(check, lines, level):
    core = field(check, lines, "core_um2", 1)
    areas = {kind: field(check, lines, "area", 2, kind) for kind in ("cell", "macro", "tap", "fill")}
    flavours = {vt: field(check, lines, "vt", 2, vt) for vt in ("SLVT", "LVT", "RVT", "other")}
    if core is None or None in areas.values() or None in flavours.values():
        return
    if core[0] <= 0:
        check.fail("the database has no core area, so it has no floorplan yet")
        return

    used = areas["cell"][1] + areas["macro"][1]
    utilization = 100.0 * used / core[0]
    taps = 100.0 * areas["tap"][1] / core[0]
    macros = "banks" if level == "top" else "macros"
    check.note(f"utilization {utilization:.1f}% of the {core[0]:.1f} um2 core area: {areas['cell'][0]:.0f} standard "
               f"cells of {areas['cell'][1]:.1f} um2 and {areas['macro'][0]:.0f} {macros} of "
               f"{areas['macro'][1]:.1f} um2 (well taps would add {taps:.1f} points, fill and decap cells are left out)")
    if level == "top":
        check.note(f"the {UTILIZATION:.0f}% utilization target belongs to the partitions, so the top's is not judged")
        judge_spine(check, lines, areas)
    elif abs(utilization - UTILIZATION) > UTILIZATION_SPREAD:
        check.fail(f"utilization {utilization:.1f}% is not within {UTILIZATION_SPREAD} points of {UTILIZATION}%")

    cells = sum(count for count, area in flavours.values())
    cell_area = sum(area for count, area in flavours.values())
    count_share = 100.0 * flavours["SLVT"][0] / cells if cells else 0.0
    area_share = 100.0 * flavours["SLVT"][1] / cell_area if cell_area else 0.0
    check.note(f"SLVT {flavours['SLVT'][0]:.0f} of {cells:.0f} cells ({count_share:.1f}%, the target's measure), "
               f"{area_share:.1f}% of the cell area")
    if not cells:
        check.fail("no standard cells were counted")
    if count_share > MAX_SLVT_SHARE:
        check.fail(f"SLVT is {count_share:.1f}% of the cells, over {MAX_SLVT_SHARE}%")


def judge_spine(check, lines, areas):
    """Standard-cell utilization of the spine rows, which hold every top cell but the channel repeaters."""
    spine = field(check, lines, "spine", 3)
    inside = {kind: field(check, lines, "spine_area", 2, kind) for kind in ("cell", "tap", "fill")}
    if spine is None or None in inside.values():
        return
    bottom, top, rows = spine
    if rows <= 0:
        check.fail(f"no rows found in the spine between y = {bottom:.3f} and {top:.3f} um")
        return
    cells, area = inside["cell"]
    utilization = 100.0 * area / rows
    taps = 100.0 * inside["tap"][1] / rows
    fill = 100.0 * inside["fill"][1] / rows
    check.note(f"spine utilization {utilization:.1f}% of the {rows:.1f} um2 of rows between the bank rows "
               f"(y = {bottom:.3f} to {top:.3f} um): {cells:.0f} standard cells of {area:.1f} um2 (well taps would add "
               f"{taps:.1f} points, fill and decap cells cover {fill:.1f}% and are left out)")
    outside = areas["cell"][0] - cells
    check.note(f"{outside:.0f} standard cells of {areas['cell'][1] - area:.1f} um2 stand outside the spine, in the "
               f"channels and edge strips of the bank rows")


def judge_channels(check, lines):
    channels = [line for line in lines if line[0] == "channel"]
    if len(channels) != 6:
        check.fail(f"{len(channels)} channels between banks found, not 6")
    for line in channels:
        try:
            west, east, width, buffers, others = line[1], line[2], float(line[3]), int(line[4]), int(line[5])
        except (IndexError, ValueError):
            check.fail(f"cannot read the channel line '{' '.join(line)}'")
            continue
        check.note(f"channel {west} to {east}: {width:.3f} um, {buffers} buffers and {others} other cells in it")
        if not 0 < width <= MAX_CHANNEL_UM:
            check.fail(f"channel {west} to {east} is {width:.3f} um wide, allowed above 0 and up to {MAX_CHANNEL_UM}")


def judge_bank_clocks(check, lines, record, flow_insertion=None):
    sides = field(check, lines, "ports", 4)
    ports = field(check, lines, "insertion", 4, "port_registers")
    registers = field(check, lines, "insertion", 4, "all_registers")
    if sides is None or ports is None or registers is None:
        return
    count, low, mean, high = ports
    check.note(f"{sides[0]:.0f} inputs load {sides[1]:.0f} registers, {sides[2]:.0f} outputs come from "
               f"{sides[3]:.0f} registers (scan ports left out)")
    check.note(f"slow corner, port registers: {count:.0f}, insertion {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps, "
               f"spread {high - low:.1f} ps")
    check.note(f"slow corner, all {registers[0]:.0f} registers: insertion {registers[1]:.1f} to {registers[3]:.1f} ps")
    if count == 0:
        check.fail("no port registers were found")
        return
    if abs(mean - BANK_INSERTION_PS) > BANK_INSERTION_SPREAD * BANK_INSERTION_PS:
        check.fail(f"mean insertion at the port registers is {mean:.1f} ps, not within "
                   f"{100 * BANK_INSERTION_SPREAD:.0f}% of {BANK_INSERTION_PS:.0f} ps")
    if record:
        os.makedirs(os.path.dirname(os.path.abspath(record)), exist_ok=True)
        with open(record, "w") as file:
            file.write(f"port_registers {count:.0f} {low:.1f} {mean:.1f} {high:.1f}\n")
    # The top's clock tree and touch-up take the bank's insertion as constants, which must be those of this bank.
    if flow_insertion:
        flow_low, flow_high, flow_mean = flow_insertion
        if f"{low:.1f}" != f"{flow_low:.1f}" or f"{high:.1f}" != f"{flow_high:.1f}" or round(mean) != round(flow_mean):
            check.fail(f"the top's flow takes {flow_low:.1f} to {flow_high:.1f} ps, mean {flow_mean:.0f} ps, for the "
                       f"bank's port registers, and this bank gives {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps")
        else:
            check.note(f"the top's flow takes this bank's port-register insertion ({flow_low:.1f} to {flow_high:.1f} "
                       f"ps, mean {flow_mean:.0f} ps)")


def bank_insertion(check, record, liberty):
    """Lowest and highest insertion of the bank's port registers at the slow corner, in ps."""
    if record:
        if not os.path.isfile(record):
            check.fail(f"{record} does not exist; run the bank's check first")
            return None
        words = open(record).read().split()
        try:
            low, high = float(words[2]), float(words[4])
        except (IndexError, ValueError):
            check.fail(f"cannot read {record}")
            return None
        check.note(f"bank port registers: {low:.1f} to {high:.1f} ps after the bank clock pin, from {record}")
        return low, high

    text = open(liberty).read()
    pin = re.search(r'pin\s*\(\s*"?clk"?\s*\)', text)
    times = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = pin and re.compile(kind + r";\s*cell_rise\(scalar\)\s*\{\s*values\(\"([\d.]+)\"\)").search(text, pin.end())
        if not match:
            check.fail(f"no {kind} on pin clk in {liberty}")
            return None
        times[kind] = float(match.group(1))
    check.note(f"bank registers: {times['min_clock_tree_path']:.1f} to {times['max_clock_tree_path']:.1f} ps after "
               f"the bank clock pin, from {liberty}, which spans every register and not only the port registers")
    return times["min_clock_tree_path"], times["max_clock_tree_path"]


def judge_top_clocks(check, lines, insertion):
    pins = {line[1]: float(line[2]) for line in lines if line[0] == "bank_clock_pin" and len(line) == 3}
    top = field(check, lines, "insertion", 4, "top_registers")
    core = field(check, lines, "insertion", 4, "crossing_clk")
    axi = field(check, lines, "insertion", 4, "crossing_axi_clk")
    if len(pins) != 8:
        check.fail(f"{len(pins)} bank clock pins measured, not 8")
    if top is not None and insertion is not None and pins:
        judge_bank_skew(check, pins, top, insertion)
    if core is not None and axi is not None:
        judge_crossing(check, core, axi)


def judge_bank_skew(check, pins, top, insertion):
    bank_low = min(pins.values()) + insertion[0]
    bank_high = max(pins.values()) + insertion[1]
    for name, arrival in sorted(pins.items()):
        check.note(f"slow corner, {name} at {arrival:.1f} ps, port registers {arrival + insertion[0]:.1f} to "
                   f"{arrival + insertion[1]:.1f} ps")
    check.note(f"slow corner, {top[0]:.0f} top registers on clk: {top[1]:.1f} to {top[3]:.1f} ps, mean {top[2]:.1f} ps")
    if top[0] == 0:
        check.fail("no top registers were found")
    skew = max(top[3] - bank_low, bank_high - top[1])
    check.note(f"largest skew between a top register and a bank port register {skew:.1f} ps")
    if skew > MAX_SKEW_PS:
        check.fail(f"top registers against bank port registers skew by up to {skew:.1f} ps, over {MAX_SKEW_PS:.0f} ps")


def judge_bank_inputs(check, lines):
    found = [line for line in lines if line[0] == "bank_input_slew"]
    try:
        count, worst, over = int(found[0][1]), float(found[0][2]), int(found[0][3])
        pin = found[0][4] if len(found[0]) > 4 else "none"
    except (IndexError, ValueError):
        check.fail("no readable bank_input_slew line")
        return
    check.note(f"slow corner, {count} bank input pins: worst slew {worst:.1f} ps at {pin}, {over} over "
               f"{BANK_INPUT_SLEW_PS:.0f} ps")
    if count == 0:
        check.fail("no bank input pins were measured")
    elif over > 0:
        check.fail(f"{over} bank input pins exceed {BANK_INPUT_SLEW_PS:.0f} ps of slew, up to {worst:.1f} ps at {pin}")


def judge_crossing(check, core, axi):
    check.note(f"slow corner, crossing registers: {core[0]:.0f} on clk at {core[1]:.1f} to {core[3]:.1f} ps, "
               f"{axi[0]:.0f} on axi_clk at {axi[1]:.1f} to {axi[3]:.1f} ps")
    if core[0] == 0 or axi[0] == 0:
        check.fail("no registers cross between clk and axi_clk")
        return
    skew = max(axi[3] - core[1], core[3] - axi[1])
    check.note(f"largest skew between axi_clk and clk at the crossing registers {skew:.1f} ps")
    if skew > MAX_SKEW_PS:
        check.fail(f"axi_clk against clk at the crossing registers skews by up to {skew:.1f} ps, "
                   f"over {MAX_SKEW_PS:.0f} ps")


def judge_clock_slew(check, args, modes):
    limits = {}
    for mode, files in modes:
        for sdc in files:
            found = clock_path_limits(os.path.join(ROOT, sdc), check)
            if found:
                limits[mode] = min(found + [limits.get(mode, found[0])])
    scanned = ", ".join(sdc for mode, files in modes for sdc in files)
    if not limits:
        check.note(f"no SDC sets set_max_transition -clock_path ({scanned}), so the clock-tree slew is not measured")
        return
    check.note(f"set_max_transition -clock_path is set in {', '.join(sorted(limits))}; measuring every clock pin")

    # A mode without its own clock-path limit is held to the tightest one set in any mode.
    tightest = min(limits.values())
    for corner in CORNERS:
        for mode, files in modes:
            limit = limits.get(mode, tightest)
            lines = measure(check, args.level, corner, files, ["slew"], args.odb, args.spef, args.bank_lib, limit)
            if lines is None:
                continue
            found = [line for line in lines if line[0] == "clock_slew"]
            try:
                count, worst, over = int(found[0][1]), float(found[0][2]), int(found[0][3])
                pin = found[0][4] if len(found[0]) > 4 else "none"
            except (IndexError, ValueError):
                check.fail(f"no readable clock_slew line at {corner} in {mode}")
                continue
            check.note(f"{corner} {mode}: {count} clock pins, worst slew {worst:.1f} ps at {pin}, limit {limit:.1f} ps")
            if count == 0:
                check.fail(f"no clock pins found at {corner} in {mode}")
            if over:
                check.fail(f"{over} clock pins over {limit:.1f} ps at {corner} in {mode}, worst {worst:.1f} ps at {pin}")


def main():
    parser = argparse.ArgumentParser(description="Targets of one level that sign-off does not measure.")
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("--odb", required=True, help="the level's final database")
    parser.add_argument("--spef", help="its parasitics, with {corner} for SS, FF or TT; estimated from placement if "
                                       "left out")
    parser.add_argument("--bank-lib", help="the bank's Liberty view, with {corner} for slow, fast or typical (top only)")
    parser.add_argument("--bank-insertion", help="port-register insertion written by the bank's check (top only)")
    parser.add_argument("--config", help="sign-off configuration that names the modes and their SDC files "
                                         "(default signoff/ptr_LEVEL.toml)")
    parser.add_argument("--record", help="where the bank's check writes its port-register insertion")
    parser.add_argument("--flow-insertion", nargs=3, type=float, metavar=("LOW", "HIGH", "MEAN"),
                        help="the port-register insertion that the top's flow takes for the bank (bank only): "
                             "lowest and highest to 0.1 ps, and the mean to 1 ps")
    args = parser.parse_args()

    check = Check(f"ptr_{args.level}")
    if args.level == "top" and not args.bank_lib:
        check.fail("the top needs --bank-lib")
        return check.finish()
    if not args.spef:
        check.note("no SPEF given, so parasitics are estimated from placement and the clock figures are estimates")

    modes = read_modes(check, args.config or f"signoff/ptr_{args.level}.toml")
    if modes is None:
        return check.finish()
    functional = [files for mode, files in modes if mode == "func"]
    if not functional:
        check.fail("the sign-off configuration has no func mode")
        return check.finish()

    # FLOORPLAN AND CLOCKS
    sdc = BANK_VIEW_SDC if args.level == "bank" else functional[0]
    if args.level == "bank":
        # A record left by an earlier run must not reach the top's check when this one stops early.
        if args.record and os.path.exists(args.record):
            os.remove(args.record)

        # The views' SDC takes the core clock period of the functional SDC.
        missing = [name for name in functional[0] if not os.path.isfile(os.path.join(ROOT, name))]
        if missing:
            check.fail(f"{' '.join(missing)} does not exist")
            return check.finish()
        periods = [re.findall(r"^set clk_period ([0-9.]+)$", open(os.path.join(ROOT, name)).read(), re.M)
                   for name in functional[0]]
        periods = [period for found in periods for period in found]
        if len(periods) != 1:
            check.fail(f"{' '.join(functional[0])} set the core clock period {len(periods)} times, not once")
            return check.finish()
        os.environ["HANDOFF_PERIOD"] = periods[0]
    parts = ["floorplan", "clocks"] + (["bank_inputs"] if args.level == "top" else [])
    lines = measure(check, args.level, "slow", sdc, parts, args.odb, args.spef, args.bank_lib)
    if lines is not None:
        judge_floorplan(check, lines, args.level)
        if args.level == "top":
            judge_channels(check, lines)
            insertion = bank_insertion(check, args.bank_insertion, args.bank_lib.replace("{corner}", "slow"))
            judge_top_clocks(check, lines, insertion)
            judge_bank_inputs(check, lines)
        else:
            judge_bank_clocks(check, lines, args.record, args.flow_insertion)

    # CLOCK TREE SLEW
    judge_clock_slew(check, args, modes)
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
