#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = [ROOT / "macros/fakeregfile_128x64.sv", ROOT / "macros/fakeram_256x64.sv"]
CLOCK_GATE_MODEL = ROOT / "tb/ptr_cell_models.sv"

LIBERTY_FILES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
THRESHOLDS = ["RVT", "LVT", "SLVT"]

BANK_MODULE = "ptr_bank"
TOP_MODULE = "ptr_top"
BANK_CHAINS = 4
TOP_CHAINS = 8
CLOCK_PORTS = {"ptr_bank": ["clk"], "ptr_top": ["clk", "axi_clk"]}

# Bits shifted beyond the longest chain, each of which must come out intact.
MARGIN = 256

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")


class ScanError(Exception):
    pass


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.net_pins = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def expression_bits(module, text):
    bits = []
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in "{},":
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            bits.extend([f"const:{token}"] * width)
            continue
        select = tokens[index] if index < len(tokens) and tokens[index].startswith("[") else None
        if select is None:
            bits.extend(module.bits(token))
            continue
        index += 1
        numbers = [int(number) for number in re.findall(r"\d+", select)]
        if len(numbers) == 1:
            bits.append(f"{token}[{numbers[0]}]")
        else:
            msb, lsb = numbers
            step = -1 if msb >= lsb else 1
            bits.extend(f"{token}[{bit}]" for bit in range(msb, lsb + step, step))
    return bits


def read_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        module.ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
        statements = match.group(3).split(";")

        # DECLARATIONS
        for statement in statements:
            declaration = re.match(r"\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                   statement, re.S)
            if not declaration:
                continue
            kind, bus, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                if bus:
                    module.ranges[name] = (int(msb), int(lsb))
                if kind != "wire":
                    module.directions[name] = kind

        # INSTANCES AND ASSIGNMENTS
        for statement in statements:
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                for left, right in zip(expression_bits(module, target), expression_bits(module, source)):
                    name = f"assign:{left}"
                    module.instances[name] = ("assign", {"A": [right], "Y": [left]})
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise ScanError(f"{path}: cannot read statement: {statement[:80]}")
            master, name, body = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body):
                pins[pin.group(1)] = expression_bits(module, pin.group(2))
            module.instances[name] = (master, pins)

        for name, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    module.net_pins.setdefault(net, []).append((name, pin, position))
        modules[module.name] = module


# CHAIN TRACE
def scan_sinks(module, net, inverted, ports):
    sinks = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            sinks.append(("port", net, None, inverted))
        for name, pin, position in module.net_pins.get(net, []):
            master, pins = module.instances[name]
            if master == "assign" and pin == "A":
                pending.append((pins["Y"][0], inverted))
            elif SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", name, None, inverted))
            elif BUFFER.match(master) and pin == "A":
                pending.append((pins["Y"][0], inverted))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins["Y"][0], not inverted))
            elif master == BANK_MODULE and pin == "scan_in":
                sinks.append(("bank", name, position, inverted))
    return sinks


def trace_chains(module, chains, bank_chains=None):
    out_ports = {bit: index for index, bit in enumerate(reversed(module.bits("scan_out")))}
    results = []
    used = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = False
        own = 0
        ahead = 0
        parts = []
        while True:
            sinks = scan_sinks(module, net, inverted, out_ports)
            if len(sinks) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks) or "nothing"
                raise ScanError(f"{module.name} chain {chain}: net {net} leads to {found}")
            kind, name, position, inverted = sinks[0]
            if kind == "port":
                if out_ports[name] != chain:
                    raise ScanError(f"{module.name} chain {chain} ends at {name}")
                break
            if kind == "flop":
                if name in used:
                    raise ScanError(f"{module.name} chain {chain} passes {name} twice")
                used.add(name)
                length += 1
                own += 1
                ahead += not parts
                inverted = not inverted
                net = module.instances[name][1]["QN"][0]
                continue
            pins = module.instances[name][1]
            width = len(pins["scan_in"])
            bank_chain = width - 1 - position
            part = f"{name}.{bank_chain}"
            if part in used:
                raise ScanError(f"{module.name} chain {chain} passes {part} twice")
            used.add(part)
            bank_length, bank_inverted = bank_chains[bank_chain]
            length += bank_length
            inverted ^= bank_inverted
            parts.append(part)
            net = pins["scan_out"][width - 1 - bank_chain]
        results.append({"chain": chain, "length": length, "inverted": inverted, "own": own, "ahead": ahead,
                        "parts": parts})

    flops = [name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)]
    others = [name for name, (master, _) in module.instances.items()
              if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master)]
    missing = sorted(set(flops) - used)
    if missing or others:
        raise ScanError(f"{module.name}: {len(missing)} scan flops off every chain (first {missing[:3]}), "
                        f"{len(others)} flops without scan (first {others[:3]})")
    return results


# CELL MODELS
def build_cell_models(work, masters):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    script = work / "cells.ys"
    lines = []
    for vt in THRESHOLDS:
        for pattern in LIBERTY_FILES:
            library = platform / pattern.format(vt=vt)
            if not library.exists():
                raise ScanError(f"missing Liberty file {library}")
            lines.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}")
    lines.append(f"write_verilog -noattr {work / 'cells.v'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log")

    known = set(re.findall(r"^module\s+(\w+)", (work / "cells.v").read_text(), re.M))
    known |= set(re.findall(r"^module\s+(\w+)", CLOCK_GATE_MODEL.read_text(), re.M))
    for model in MACRO_MODELS:
        known |= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))

    # Tap and filler cells have no pins and no Liberty function, so they get empty modules.
    stubs = []
    for master, has_pins in sorted(masters.items()):
        if master in known:
            continue
        if has_pins:
            raise ScanError(f"no simulation model for cell {master}")
        stubs.append(f"module {master};\nendmodule\n")
    (work / "physical_cells.v").write_text("\n".join(stubs))
    return [work / "cells.v", work / "physical_cells.v", CLOCK_GATE_MODEL, *MACRO_MODELS]


def netlist_masters(modules):
    masters = {}
    for module in modules.values():
        for master, pins in module.instances.values():
            if master == "assign" or master in modules:
                continue
            masters[master] = masters.get(master, False) or bool(pins)
    return masters


# BENCH
def write_bench(work, module, chains, cycles, seed):
    generator = random.Random(seed)
    patterns = [[generator.randrange(2) for _ in range(cycles)] for _ in range(chains)]
    with open(work / "stimulus.hex", "w") as file:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(chains))
            file.write(f"{word:x}\n")

    clocks = CLOCK_PORTS[module.name]
    connections = [f".{port}(scan_clk)" for port in clocks]
    declarations = []
    drives = []
    for port in module.ports:
        if port in clocks or module.directions.get(port) != "input":
            continue
        if port in ("scan_en", "scan_in"):
            connections.append(f".{port}({port})")
            continue
        width = len(module.bits(port))
        declarations.append(f"  logic [{width - 1}:0] {port};")
        words = (width + 31) // 32
        drives.append(f"      {port} = {{{', '.join(['$urandom'] * words)}}};")
        connections.append(f".{port}({port})")
    connections.append(".scan_out(scan_out)")
    declarations = "\n".join(declarations)
    drives = "\n".join(drives)
    connections = ",\n    ".join(connections)

    bench = f"""`timescale 1ns/1ps
module scan_bench;
  logic scan_clk = 1'b0;
  logic scan_en;
  logic [{chains - 1}:0] scan_in;
  wire  [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] stimulus [{cycles}];
{declarations}

  {module.name} dut (
    {connections}
  );

  // Functional inputs take new random values every cycle, so any flop that loads D in shift shows up.
  initial begin
    $readmemh("stimulus.hex", stimulus);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $display("OUT %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
{drives}
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    (work / "scan_bench.sv").write_text(bench)
    return patterns


def run(command, log, cwd=None, timeout=7200):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ScanError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def simulate(work, sources, threads):
    if shutil.which("verilator") is None:
        raise ScanError("verilator not found")
    build = work / "obj"
    command = [
        "verilator", "--binary", "--timing", "--top-module", "scan_bench", "-Mdir", str(build),
        "--build-jobs", str(threads), "--threads", "1", "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        *[str(source) for source in sources], str(work / "scan_bench.sv"),
    ]
    started = time.time()
    run(command, work / "build.log")
    built = time.time()
    # Every flop starts from a random value, so nothing before a chain's length can match by accident.
    run([str(build / "Vscan_bench"), "+verilator+rand+reset+2", "+verilator+seed+7"], work / "shift.log", cwd=work)
    return built - started, time.time() - built


def compare(work, patterns, chains, traced):
    outputs = {}
    for line in (work / "shift.log").read_text().splitlines():
        if line.startswith("OUT "):
            _, cycle, bits = line.split()
            outputs[int(cycle)] = bits
    if "SHIFT DONE" not in (work / "shift.log").read_text():
        raise ScanError(f"the shift simulation did not finish, see {work / 'shift.log'}")
    cycles = len(patterns[0])
    failures = []
    for result in traced:
        chain = result["chain"]
        stream = [outputs[cycle][chains - 1 - chain] for cycle in range(cycles)]
        flip = int(result["inverted"])
        length = result["length"]
        expected = [str(bit ^ flip) for bit in patterns[chain]]
        wrong = [cycle for cycle in range(length, cycles) if stream[cycle] != expected[cycle - length]]
        result["checked"] = cycles - length
        result["errors"] = len(wrong)
        result["measured"] = None
        for delay in range(0, cycles - MARGIN + 1):
            if all(stream[cycle] == expected[cycle - delay] for cycle in range(delay, cycles)):
                result["measured"] = delay
                break
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} of {cycles - length} bits wrong, first at cycle {wrong[0]}")
    return failures


def check_level(module, modules, netlists, chains, bank_chains, work, threads, seed):
    work.mkdir(parents=True, exist_ok=True)
    traced = trace_chains(module, chains, bank_chains)
    cycles = max(result["length"] for result in traced) + MARGIN
    patterns = write_bench(work, module, chains, cycles, seed)
    sources = build_cell_models(work, netlist_masters(modules))
    build_seconds, run_seconds = simulate(work, sources + [Path(netlist).resolve() for netlist in netlists], threads)
    failures = compare(work, patterns, chains, traced)

    # Top chain k runs through chains 0 to 3 of u_bank{k} and then through its own segment.
    if bank_chains:
        for result in traced:
            order = [f"u_bank{result['chain']}.{bank_chain}" for bank_chain in range(len(bank_chains))]
            if result["parts"] != order or result["ahead"]:
                failures.append(f"chain {result['chain']}: runs through {', '.join(result['parts']) or 'no bank'} "
                                f"with {result['ahead']} top flops ahead of the first bank")
    return traced, failures, cycles, build_seconds, run_seconds


def report(level, traced, cycles, build_seconds, run_seconds):
    print(f"{level}: {cycles} shift cycles, build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    print(f"  {'chain':>5} {'length':>7} {'own':>6} {'polarity':>9} {'measured':>9} {'bits':>6} {'errors':>6}")
    for result in traced:
        polarity = "inverted" if result["inverted"] else "true"
        measured = "none" if result["measured"] is None else str(result["measured"])
        print(f"  {result['chain']:>5} {result['length']:>7} {result['own']:>6} {polarity:>9} {measured:>9} "
              f"{result['checked']:>6} {result['errors']:>6}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="bank netlist")
    parser.add_argument("--top", help="top netlist, linked with the bank netlist")
    parser.add_argument("--work", default=str(ROOT / "build/sims/scan"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    failures = []
    lengths = []
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} not found")
        for path in filter(None, [arguments.bank, arguments.top]):
            if not Path(path).is_file():
                raise ScanError(f"missing netlist {path}")

        # BANK
        bank_modules = {}
        read_netlist(arguments.bank, bank_modules)
        if BANK_MODULE not in bank_modules:
            raise ScanError(f"{arguments.bank} has no module {BANK_MODULE}")
        bank = bank_modules[BANK_MODULE]
        traced, level_failures, cycles, build_seconds, run_seconds = check_level(
            bank, bank_modules, [arguments.bank], BANK_CHAINS, None, work / "bank", arguments.threads,
            arguments.seed)
        report(BANK_MODULE, traced, cycles, build_seconds, run_seconds)
        failures += [f"{BANK_MODULE} {failure}" for failure in level_failures]
        lengths.append(f"bank {'/'.join(str(result['length']) for result in traced)}")
        bank_chains = [(result["length"], result["inverted"]) for result in traced]

        # TOP
        if arguments.top:
            top_modules = {}
            read_netlist(arguments.top, top_modules)
            if TOP_MODULE not in top_modules:
                raise ScanError(f"{arguments.top} has no module {TOP_MODULE}")
            if BANK_MODULE in top_modules:
                raise ScanError(f"{arguments.top} defines {BANK_MODULE} itself")
            top_modules[BANK_MODULE] = bank
            traced, level_failures, cycles, build_seconds, run_seconds = check_level(
                top_modules[TOP_MODULE], top_modules, [arguments.top, arguments.bank], TOP_CHAINS, bank_chains,
                work / "top", arguments.threads, arguments.seed + 1)
            report(TOP_MODULE, traced, cycles, build_seconds, run_seconds)
            failures += [f"{TOP_MODULE} {failure}" for failure in level_failures]
            lengths.append(f"top {'/'.join(str(result['length']) for result in traced)}")
    except (ScanError, subprocess.TimeoutExpired, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL: {len(failures)} problem(s), first: {failures[0].splitlines()[0]}")
        return 1
    print(f"SCAN SHIFT PASS: chain lengths {'; '.join(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
