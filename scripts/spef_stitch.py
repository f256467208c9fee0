#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
# Both files must agree on these, or names and values would change meaning across the join.
SHARED_KEYS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT",
               "*L_UNIT")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, line_number, header):
        self.line_number = line_number
        self.header = header
        self.conn = []
        self.caps = []
        self.resistors = []
        self.lines = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.stream = None
        self.line_number = 0

    def fail(self, message, line_number=None):
        raise SpefError(f"{self.path}:{line_number or self.line_number}: {message}")

    def next_line(self):
        if self.pending is not None:
            line, self.pending = self.pending, None
            return line
        for line in self.stream:
            self.line_number += 1
            line = line.strip()
            if line:
                return line
        return None

    # HEADER, NAME MAP AND PORTS
    def open(self):
        self.header = {}
        self.header_lines = []
        self.name_map = {}
        self.name_map_lines = []
        self.ports = {}
        self.port_lines = []
        self.pending = None
        self.stream = open(self.path, encoding="ascii", errors="strict")
        self.line_number = 0
        section = "header"
        while True:
            line = self.next_line()
            if line is None:
                self.fail("the file ends before its first net")
            if line.startswith("*D_NET"):
                self.pending = line
                break
            if line == "*NAME_MAP":
                if section != "header":
                    self.fail("*NAME_MAP after the ports")
                section = "name_map"
                continue
            if line == "*PORTS":
                section = "ports"
                continue
            fields = line.split()
            if section == "header":
                if fields[0] not in HEADER_KEYS:
                    self.fail(f"unknown header line: {line}")
                self.header[fields[0]] = " ".join(fields[1:])
                self.header_lines.append(line)
            elif section == "name_map":
                if len(fields) != 2 or not fields[0].startswith("*") or not fields[0][1:].isdigit():
                    self.fail(f"not a name map entry: {line}")
                index = int(fields[0][1:])
                if index in self.name_map:
                    self.fail(f"name map index {fields[0]} given twice")
                self.name_map[index] = fields[1]
                self.name_map_lines.append(line)
            else:
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    self.fail(f"not a port entry: {line}")
                self.ports[self.resolve(fields[0])] = fields[1]
                self.port_lines.append(line)
        for key in ("*DESIGN", "*DIVIDER", "*DELIMITER") + SHARED_KEYS:
            if key not in self.header:
                self.fail(f"the header has no {key}", 1)
        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]
        self.design = self.header["*DESIGN"].strip('"')

    def resolve(self, name):
        if name.startswith("*"):
            if not name[1:].isdigit():
                self.fail(f"bad name map reference {name}")
            index = int(name[1:])
            if index not in self.name_map:
                self.fail(f"no name map entry for {name}")
            return self.name_map[index]
        return name

    # A node is NAME:SUFFIX at the last delimiter that is not escaped, or a port of the design.
    def split_node(self, token):
        position = token.rfind(self.delimiter)
        while position >= 0:
            backslashes = len(token[:position]) - len(token[:position].rstrip("\\"))
            if backslashes % 2 == 0:
                return token[:position], token[position + 1:]
            position = token.rfind(self.delimiter, 0, position)
        return token, None

    def check_node(self, token):
        if token.startswith("*"):
            head = token[1:].partition(self.delimiter)[0]
            if not head.isdigit() or int(head) not in self.name_map:
                self.fail(f"no name map entry for {token}")

    # NETS
    def nets(self):
        while True:
            line = self.next_line()
            if line is None:
                return
            if not line.startswith("*D_NET"):
                self.fail(f"line outside a net: {line}")
            fields = line.split()
            if len(fields) < 3:
                self.fail(f"bad net header: {line}")
            net = Net(self.line_number, fields)
            self.resolve(fields[1])
            self.number(fields[2])
            section = None
            while True:
                line = self.next_line()
                if line is None:
                    self.fail(f"the file ends inside net {fields[1]} (line {net.line_number})")
                net.lines.append(line)
                if line == "*END":
                    break
                if line in ("*CONN", "*CAP", "*RES"):
                    if section is not None and ("*CONN", "*CAP", "*RES").index(line) <= \
                            ("*CONN", "*CAP", "*RES").index(section):
                        self.fail(f"{line} out of order in net {fields[1]}")
                    section = line
                    continue
                if line.startswith("*D_NET"):
                    self.fail(f"net {fields[1]} (line {net.line_number}) has no *END")
                items = line.split()
                if section == "*CONN":
                    if items[0] not in ("*P", "*I") or len(items) < 3:
                        self.fail(f"not a connection: {line}")
                    self.check_node(items[1])
                    net.conn.append(items)
                elif section == "*CAP":
                    if len(items) not in (3, 4) or not items[0].isdigit():
                        self.fail(f"not a capacitor: {line}")
                    self.number(items[-1])
                    for token in items[1:-1]:
                        self.check_node(token)
                    net.caps.append(items)
                elif section == "*RES":
                    if len(items) != 4 or not items[0].isdigit():
                        self.fail(f"not a resistor: {line}")
                    self.number(items[-1])
                    self.check_node(items[1])
                    self.check_node(items[2])
                    net.resistors.append(items)
                else:
                    self.fail(f"line outside *CONN, *CAP and *RES: {line}")
            yield net

    def number(self, text):
        try:
            return float(text)
        except ValueError:
            self.fail(f"not a number: {text}")


def nodes_of(items, kind):
    if kind == "conn":
        return (1,)
    return (1,) if len(items) == 3 else (1, 2)


# BANK COPIES
class Copy:
    def __init__(self, bank, instance, offset):
        self.bank = bank
        self.instance = instance
        self.offset = offset
        self.prefix = instance + bank.divider
        self.port_nodes = {}
        self.joined = {}

    def name(self, token):
        if token.startswith("*"):
            return f"*{int(token[1:]) + self.offset}"
        return self.prefix + token

    # OpenSTA grounds a coupling capacitor only at the nodes of the net being read, so a subnode of a joined port
    # net is renamed into the top net, after the top's own subnodes.
    def node(self, token):
        bank = self.bank
        if token.startswith("*"):
            head, _, tail = token[1:].partition(bank.delimiter)
            if not tail:
                return self.port_node(bank.name_map[int(head)])
            if tail.isdigit() and bank.name_map[int(head)] in self.joined:
                top_net, offset = self.joined[bank.name_map[int(head)]]
                return f"{top_net}{bank.delimiter}{int(tail) + offset}"
            return f"*{int(head) + self.offset}{bank.delimiter}{tail}"
        net, tail = bank.split_node(token)
        if tail is None:
            return self.port_node(token)
        if tail.isdigit() and net in self.joined:
            top_net, offset = self.joined[net]
            return f"{top_net}{bank.delimiter}{int(tail) + offset}"
        return self.prefix + token

    def port_node(self, port):
        if port not in self.port_nodes:
            self.bank.fail(f"node {port} is neither a port nor a net node")
        return self.port_nodes[port]

    def entry(self, items, kind):
        fields = list(items)
        for position in nodes_of(items, kind):
            fields[position] = self.node(items[position])
        return " ".join(fields)


def highest_subnode(spef, net):
    own = net.header[1] + spef.delimiter
    highest = 0
    for items in net.caps + net.resistors:
        for token in items[1:-1]:
            if token.startswith(own) and token[len(own):].isdigit():
                highest = max(highest, int(token[len(own):]))
    return highest


def write_joined(out, top_net, parts, top):
    total = top.number(top_net.header[2])
    conn = []
    caps = []
    resistors = []
    joined_pins = {pin for pin, _, _ in parts}
    for items in top_net.conn:
        if items[0] == "*I" and items[1] in joined_pins:
            continue
        conn.append(" ".join(items))
    caps += [" ".join(items[1:]) for items in top_net.caps]
    resistors += [" ".join(items[1:]) for items in top_net.resistors]
    for _, copy, bank_net in parts:
        total += copy.bank.number(bank_net.header[2])
        conn += [copy.entry(items, "conn") for items in bank_net.conn if items[0] != "*P"]
        caps += [copy.entry(items, "cap").partition(" ")[2] for items in bank_net.caps]
        resistors += [copy.entry(items, "res").partition(" ")[2] for items in bank_net.resistors]

    lines = [" ".join(["*D_NET", top_net.header[1], f"{total:.6g}"] + top_net.header[3:]), "*CONN"] + conn
    if caps:
        lines.append("*CAP")
        lines += [f"{number} {entry}" for number, entry in enumerate(caps, 1)]
    if resistors:
        lines.append("*RES")
        lines += [f"{number} {entry}" for number, entry in enumerate(resistors, 1)]
    lines.append("*END")
    out.write("\n".join(lines) + "\n\n")


def write_bank_net(out, copy, net):
    header = list(net.header)
    header[1] = copy.name(header[1])
    lines = [" ".join(header), "*CONN"]
    lines += [copy.entry(items, "conn") for items in net.conn if items[0] != "*P"]
    if net.caps:
        lines.append("*CAP")
        lines += [copy.entry(items, "cap") for items in net.caps]
    if net.resistors:
        lines.append("*RES")
        lines += [copy.entry(items, "res") for items in net.resistors]
    lines.append("*END")
    out.write("\n".join(lines) + "\n\n")


def stitch(top_path, bank_path, output_path):
    # A failed run leaves no output, so that an earlier join is never read as one of the new inputs.
    if os.path.exists(output_path):
        os.remove(output_path)

    bank = Spef(bank_path)
    bank.open()
    top = Spef(top_path)
    top.open()

    # UNITS AND NAMING
    for key in SHARED_KEYS:
        if top.header[key] != bank.header[key]:
            raise SpefError(f"{key} differs: {top.header[key]} in {top_path}, {bank.header[key]} in {bank_path}")

    # BLOCK PORT NETS
    port_nets = {}
    bank_net_count = 0
    for net in bank.nets():
        bank_net_count += 1
        ports = [bank.resolve(items[1]) for items in net.conn if items[0] == "*P"]
        if len(ports) > 1:
            bank.fail(f"net {net.header[1]} connects {len(ports)} ports, which cannot be joined", net.line_number)
        for port in ports:
            if port not in bank.ports:
                bank.fail(f"net {net.header[1]} connects {port}, which is not in *PORTS", net.line_number)
            if port in port_nets:
                bank.fail(f"port {port} is on two nets", net.line_number)
            port_nets[port] = net
    bank.stream.close()

    # BLOCK PINS IN THE TOP
    # The instances are the cells of the block's design name, and their pins are where the two parts meet.
    instances = {}
    top_pins = {}
    joined = {}
    for net in top.nets():
        pins = []
        for items in net.conn:
            if items[0] != "*I" or "*D" not in items:
                continue
            cell = items[items.index("*D") + 1] if items.index("*D") + 1 < len(items) else ""
            if cell != bank.design:
                continue
            instance_ref, pin = top.split_node(items[1])
            if pin is None:
                top.fail(f"block pin {items[1]} has no instance", net.line_number)
            instance = top.resolve(instance_ref)
            pin = top.resolve(pin)
            if pin not in bank.ports:
                top.fail(f"{instance}{top.delimiter}{pin} is not a port of {bank.design}", net.line_number)
            if (instance, pin) in top_pins:
                top.fail(f"{instance}{top.delimiter}{pin} is on two nets", net.line_number)
            instances[instance] = instance_ref
            top_pins[(instance, pin)] = items[1]
            pins.append((instance, pin))
        offset = highest_subnode(top, net) if pins else 0
        for instance, pin in pins:
            if pin in port_nets:
                joined[(instance, pin)] = (net.header[1], offset)
                offset += highest_subnode(bank, port_nets[pin])
    top.stream.close()
    if not instances:
        raise SpefError(f"{top_path} connects no instance of {bank.design}")

    # NAME MAP OFFSETS
    top_span = max(top.name_map, default=0)
    bank_span = max(bank.name_map, default=0)
    copies = []
    for number, instance in enumerate(sorted(instances)):
        copy = Copy(bank, instance, top_span + number * bank_span)
        for port, net in port_nets.items():
            if (instance, port) in top_pins:
                copy.port_nodes[port] = top_pins[(instance, port)]
                copy.joined[bank.resolve(net.header[1])] = joined[(instance, port)]
            else:
                fresh = highest_subnode(bank, net) + 1
                copy.port_nodes[port] = f"{copy.name(net.header[1])}{bank.delimiter}{fresh}"
        # A port whose net inside the block has no parasitics keeps the block pin as its node.
        for port in bank.ports:
            if port not in copy.port_nodes:
                copy.port_nodes[port] = top_pins.get((instance, port),
                                                     f"{instances[instance]}{bank.delimiter}{port}")
        copies.append(copy)

    # OUTPUT
    temporary = output_path + ".tmp"
    counts = defaultdict(int)
    unjoined = defaultdict(list)
    try:
        with open(temporary, "w", encoding="ascii") as out:
            out.write("\n".join(top.header_lines) + "\n\n*NAME_MAP\n")
            out.write("\n".join(top.name_map_lines) + "\n")
            for copy in copies:
                out.write("".join(f"*{index + copy.offset} {copy.prefix}{name}\n"
                                  for index, name in bank.name_map.items()))
            out.write("\n*PORTS\n" + "\n".join(top.port_lines) + "\n\n")

            top.open()
            by_instance = {copy.instance: copy for copy in copies}
            for net in top.nets():
                parts = []
                for items in net.conn:
                    if items[0] != "*I":
                        continue
                    instance_ref, pin = top.split_node(items[1])
                    if pin is None or top.resolve(instance_ref) not in by_instance:
                        continue
                    copy = by_instance[top.resolve(instance_ref)]
                    port = top.resolve(pin)
                    if top_pins.get((copy.instance, port)) != items[1]:
                        top.fail(f"block pin {items[1]} has no cell name *D {bank.design}", net.line_number)
                    if port in port_nets:
                        parts.append((items[1], copy, port_nets[port]))
                    else:
                        counts["pins without a block part"] += 1
                counts["nets"] += 1
                if parts:
                    write_joined(out, net, parts, top)
                    counts["joined nets"] += 1
                    counts["joined parts"] += len(parts)
                else:
                    out.write("\n".join(["*D_NET " + " ".join(net.header[1:])] + net.lines) + "\n\n")
            top.stream.close()

            # A port that the top leaves open, or ties to a constant without a wire, has no top part.
            for copy in copies:
                for port in bank.ports:
                    if (copy.instance, port) in top_pins:
                        continue
                    unjoined[port].append(copy.instance)
                    if port in port_nets:
                        write_bank_net(out, copy, port_nets[port])
                        counts["nets"] += 1
                bank.open()
                for net in bank.nets():
                    if not any(items[0] == "*P" for items in net.conn):
                        write_bank_net(out, copy, net)
                        counts["nets"] += 1
                bank.stream.close()
        os.replace(temporary, output_path)
    except BaseException:
        if os.path.exists(temporary):
            os.remove(temporary)
        raise

    # SUMMARY
    print(f"spef_stitch: {len(copies)} copies of {bank.design} ({', '.join(sorted(instances))}), "
          f"{bank_net_count} nets and {len(port_nets)} port nets each")
    print(f"spef_stitch: {counts['nets']} nets written, {counts['joined nets']} boundary nets joined "
          f"from {counts['joined parts']} block parts")
    if counts["pins without a block part"]:
        print(f"spef_stitch: {counts['pins without a block part']} block pins have no parasitics inside the block")
    unjoined_count = sum(len(names) for names in unjoined.values())
    print(f"spef_stitch: {unjoined_count} block ports have no top part (open at the top or tied without a wire); "
          f"their nets inside the block are written on their own")
    for port in sorted(unjoined):
        names = unjoined[port]
        where = "every copy" if len(names) == len(copies) else ", ".join(names)
        inside = "" if port in port_nets else ", no net inside the block either"
        print(f"spef_stitch:   {port} ({bank.ports[port]}) in {where}{inside}")


def main():
    parser = argparse.ArgumentParser(description="Write one flat SPEF from a top's SPEF and its block's SPEF.")
    parser.add_argument("--top", required=True, help="the top's SPEF, with the block instances as cells")
    parser.add_argument("--bank", required=True, help="the block's SPEF, used for every instance")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        stitch(arguments.top, arguments.bank, arguments.output)
    except (SpefError, OSError, UnicodeDecodeError) as error:
        print(f"spef_stitch: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
