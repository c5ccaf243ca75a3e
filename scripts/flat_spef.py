#!/usr/bin/env python3
"""Joins the top's SPEF to the SPEF of a hardened block placed several times in it.

OpenSTA keeps one parasitic network per flat net, so a net that crosses a
block pin gets only one side's wire when both SPEF files are read with -path.
This writes two files instead: the block's SPEF without its port nets, to be
read once per instance with read_spef -path, and the top's SPEF in which every
net that reaches a block pin also carries that instance's part of the net.
"""

import argparse
import sys

UNITS = {"S": 1.0, "NS": 1e-9, "PS": 1e-12, "F": 1.0, "PF": 1e-12, "FF": 1e-15,
         "OHM": 1.0, "KOHM": 1e3, "H": 1.0, "MH": 1e-3, "UH": 1e-6}
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total, line_number):
        self.name = name
        self.total = total
        self.line_number = line_number
        self.connections = []
        self.caps = []
        self.resistors = []

    def ports(self):
        return [fields[1] for fields in self.connections if fields[0] == "*P"]


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.names = {}
        self.port_lines = []
        self.nets = []
        self.read()

    def fail(self, number, text):
        raise SpefError(f"{self.path}:{number}: {text}")

    def read(self):
        section = "header"
        net = None
        part = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]
                if key == "*D_NET":
                    if net is not None:
                        self.fail(number, "*D_NET inside a net")
                    if len(fields) != 3:
                        self.fail(number, "a *D_NET line needs a name and a total")
                    net = Net(fields[1], float(fields[2]), number)
                    section = "nets"
                    part = None
                elif key in ("*R_NET", "*D_PNET", "*R_PNET", "*INDUC"):
                    self.fail(number, f"{key} is not supported")
                elif net is not None:
                    if key in ("*CONN", "*CAP", "*RES"):
                        part = key
                    elif key == "*END":
                        self.nets.append(net)
                        net = None
                    elif part == "*CONN" and key in ("*I", "*P"):
                        net.connections.append(fields)
                    elif part == "*CAP" and len(fields) in (3, 4):
                        net.caps.append(fields[1:])
                    elif part == "*RES" and len(fields) == 4:
                        net.resistors.append(fields[1:])
                    else:
                        self.fail(number, f"unexpected line in net {net.name}: {line.strip()}")
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif section == "header":
                    if key not in HEADER_KEYS:
                        self.fail(number, f"unknown header keyword {key}")
                    self.header[key] = fields[1:]
                    self.header_lines.append(line.rstrip("\n"))
                elif section == "names" and key.startswith("*") and len(fields) == 2:
                    self.names[key] = fields[1]
                elif section == "ports" and len(fields) >= 2:
                    self.port_lines.append(line.rstrip("\n"))
                else:
                    self.fail(number, f"unexpected line: {line.strip()}")
        if net is not None:
            self.fail(net.line_number, f"net {net.name} has no *END")
        for key in ("*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                raise SpefError(f"{self.path}: no {key} line")
        if self.header["*DELIMITER"] != [":"]:
            raise SpefError(f"{self.path}: pin delimiter {self.header['*DELIMITER']} is not ':'")

    def unit(self, key):
        scale, name = self.header[key]
        if name.upper() not in UNITS:
            raise SpefError(f"{self.path}: unknown unit {name} in {key}")
        return float(scale) * UNITS[name.upper()]

    def name(self, token):
        return self.names.get(token, token)


def split_node(token):
    """(before, after) at the last unescaped ':', or (token, None)."""
    at = None
    escaped = False
    for index, char in enumerate(token):
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == ":":
            at = index
    if at is None:
        return token, None
    return token[:at], token[at + 1:]


def escape(name, divider):
    """Escapes each bare divider: every level's netlist is flat, so a divider in a name is part of the name."""
    out = []
    escaped = False
    for char in name:
        if escaped:
            out.append(char)
            escaped = False
        elif char == "\\":
            out.append(char)
            escaped = True
        elif char == divider:
            out.append("\\" + char)
        else:
            out.append(char)
    return "".join(out)


def number(value):
    return f"{value:.6g}"


def stitch(top, block, instances, top_out, block_out):
    divider = top.header["*DIVIDER"][0]
    cap_scale = block.unit("*C_UNIT") / top.unit("*C_UNIT")
    res_scale = block.unit("*R_UNIT") / top.unit("*R_UNIT")
    design = block.header.get("*DESIGN", [""])[0].strip('"')

    # Port nets of the block
    port_nets = {}
    for net in block.nets:
        ports = net.ports()
        if len(ports) > 1:
            raise SpefError(f"{block.path}: net {block.name(net.name)} joins the ports {' '.join(ports)}")
        if ports:
            port_nets[ports[0].replace("\\", "")] = net

    # Block pins on the top's nets
    junctions = {}
    seen = set()
    for net in top.nets:
        for fields in net.connections:
            if fields[0] != "*I":
                continue
            instance, pin = split_node(fields[1])
            instance = top.name(instance)
            if instance in instances:
                junctions.setdefault(net.name, []).append((fields[1], instance, pin.replace("\\", "")))
                seen.add(instance)
            elif "*D" in fields and fields[fields.index("*D") + 1] == design:
                raise SpefError(f"{top.path}: {instance} is a {design} but not one of the instances given")
    missing = sorted(set(instances) - seen)
    if missing:
        raise SpefError(f"{top.path}: no net reaches {' '.join(missing)}")

    # Top with the block's part of each crossing net
    joined_ports = {}
    with open(top_out, "w") as out:
        write_head(out, top)
        for net in top.nets:
            if net.name not in junctions:
                write_net(out, net.name, net.total, net.connections, net.caps, net.resistors)
                continue
            last = 0
            for node in [node for fields in net.caps + net.resistors for node in fields[:-1]]:
                owner, index = split_node(node)
                if owner == net.name and index is not None and index.isdigit():
                    last = max(last, int(index))
            nodes = {}
            connections = [fields for fields in net.connections
                           if not (fields[0] == "*I" and any(fields[1] == j[0] for j in junctions[net.name]))]
            caps = [fields[:] for fields in net.caps]
            resistors = [fields[:] for fields in net.resistors]
            total = net.total
            for token, instance, pin in junctions[net.name]:
                last += 1
                junction = f"{net.name}:{last}"
                nodes[token] = junction
                inner = port_nets.get(pin)
                joined_ports[(instance, pin)] = net.name
                if inner is None:
                    continue
                prefix = f"{top.name(instance)}{divider}"
                local = {}

                def rename(node):
                    nonlocal last
                    owner, index = split_node(node)
                    if index is None:
                        if owner.replace("\\", "") == pin:
                            return junction
                        return f"{instance}:{owner}"
                    if owner == inner.name and index.isdigit():
                        if node not in local:
                            last += 1
                            local[node] = f"{net.name}:{last}"
                        return local[node]
                    return f"{prefix}{escape(block.name(owner), divider)}:{index}"

                for fields in inner.connections:
                    if fields[0] == "*I":
                        connections.append([fields[0], rename(fields[1])] + fields[2:])
                for fields in inner.caps:
                    caps.append([rename(node) for node in fields[:-1]] + [number(float(fields[-1]) * cap_scale)])
                for fields in inner.resistors:
                    resistors.append([rename(fields[0]), rename(fields[1]), number(float(fields[2]) * res_scale)])
                total += inner.total * cap_scale
            caps = [[nodes.get(node, node) for node in fields[:-1]] + fields[-1:] for fields in caps]
            resistors = [[nodes.get(node, node) for node in fields[:-1]] + fields[-1:] for fields in resistors]
            write_net(out, net.name, total, connections, caps, resistors)

    # Block without its port nets
    skipped = {id(net) for net in port_nets.values()}
    with open(block_out, "w") as out:
        write_head(out, block)
        for net in block.nets:
            if id(net) not in skipped:
                write_net(out, net.name, net.total, net.connections, net.caps, net.resistors)
    return len(junctions), len(joined_ports), len(port_nets)


def write_head(out, spef):
    out.write("\n".join(spef.header_lines) + "\n\n")
    if spef.names:
        out.write("*NAME_MAP\n")
        out.write("".join(f"{key} {value}\n" for key, value in spef.names.items()))
        out.write("\n")
    if spef.port_lines:
        out.write("*PORTS\n" + "\n".join(spef.port_lines) + "\n\n")


def write_net(out, name, total, connections, caps, resistors):
    lines = [f"*D_NET {name} {number(total)}", "*CONN"]
    lines += [" ".join(fields) for fields in connections]
    lines.append("*CAP")
    lines += [f"{index} {' '.join(fields)}" for index, fields in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{index} {' '.join(fields)}" for index, fields in enumerate(resistors, 1)]
    lines.append("*END\n\n")
    out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="SPEF of the top")
    parser.add_argument("--block", required=True, help="SPEF of the hardened block")
    parser.add_argument("--instance", action="append", required=True, help="instance of the block in the top")
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--block-out", required=True)
    args = parser.parse_args()
    try:
        top = Spef(args.top)
        block = Spef(args.block)
        nets, pins, port_nets = stitch(top, block, args.instance, args.top_out, args.block_out)
    except (OSError, ValueError, SpefError) as error:
        sys.exit(f"flat_spef: {error}")
    print(f"flat_spef: {nets} top nets joined to {pins} block pins ({len(args.instance)} instances); "
          f"{port_nets} port nets taken out of {args.block}")


if __name__ == "__main__":
    main()
