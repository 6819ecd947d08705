#!/usr/bin/env python3
"""Array netlist against its RTL"""

import argparse
import re
import sys
from collections import defaultdict


def parse_module(path, name):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"compare_netlists: FAIL no module {name} in {path}")
    body = match.group(1)

    widths = {}
    directions = {}
    assigns = []
    instances = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue

        # declarations
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\]\s*)?(.*)$",
                               statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for net in names.split(","):
                net = net.strip()
                if not net:
                    continue
                if high is not None:
                    widths[net] = (int(high), int(low))
                else:
                    widths.setdefault(net, None)
                if kind != "wire":
                    directions[net] = kind
            continue

        # continuous assignments
        assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
        if assignment:
            assigns.append(assignment.groups())
            continue

        # instances with named connections
        instance = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)$", statement)
        if instance and instance.group(1) != "module":
            master, inst, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = expression.strip()
            instances.append((master, inst.lstrip("\\"), pins))
            continue

        if statement.startswith("module") or re.match(r"^\(", statement):
            continue
        sys.exit(f"compare_netlists: FAIL unparsed statement in {path}: {statement[:80]}")
    return widths, directions, assigns, instances


def bits_of(expression, widths):
    """Bits of an expression, most significant first."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        parts = split_top(expression[1:-1])
        return [bit for part in parts for bit in bits_of(part, widths)]
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", expression)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = bin(int(digits, 16))[2:] if base == "h" and not re.search("[xzXZ]", digits) else digits
        value = value.zfill(size)[-size:]
        return ["const" + digit for digit in value]
    select = re.match(r"^\\?([\w$.]+)\s*\[(\d+)\]$", expression)
    if select:
        return [f"{select.group(1)}[{select.group(2)}]"]
    span = re.match(r"^\\?([\w$.]+)\s*\[(\d+):(\d+)\]$", expression)
    if span:
        high, low = int(span.group(2)), int(span.group(3))
        step = -1 if high >= low else 1
        return [f"{span.group(1)}[{index}]" for index in range(high, low + step, step)]
    name = expression.lstrip("\\")
    if name not in widths:
        sys.exit(f"compare_netlists: FAIL undeclared net {name}")
    if widths[name] is None:
        return [name]
    high, low = widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def connectivity(path, top, cell):
    widths, directions, assigns, instances = parse_module(path, top)
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in assigns:
        left_bits, right_bits = bits_of(left, widths), bits_of(right, widths)
        if len(left_bits) != len(right_bits):
            sys.exit(f"compare_netlists: FAIL assignment widths differ in {path}: {left} = {right}")
        for a, b in zip(left_bits, right_bits):
            parent[find(a)] = find(b)

    # port bits of each net
    port_bits = defaultdict(set)
    for name, direction in directions.items():
        for bit in bits_of(name, widths):
            port_bits[find(bit)].add(bit)
        for bit in bits_of(name, widths):
            port_bits[find(bit)]

    # pins of each net, instances of the block only
    copies = 0
    pin_nets = {}
    members = defaultdict(set)
    for master, inst, pins in instances:
        if master != cell:
            sys.exit(f"compare_netlists: FAIL {path} holds {master} {inst}, not only {cell}")
        copies += 1
        for pin, expression in pins.items():
            for index, bit in enumerate(reversed(bits_of(expression, widths))):
                net = "const" + bit[-1] if bit.startswith("const") else find(bit)
                pin_nets[(inst, pin, index)] = net
                members[net].add((inst, pin, index))

    # name each pin bit's net by its ports, or by the other pins on it
    signature = {}
    for key, net in pin_nets.items():
        if net.startswith("const"):
            signature[key] = ("constant", net)
        elif port_bits.get(net):
            signature[key] = ("ports", tuple(sorted(port_bits[net])))
        else:
            signature[key] = ("pins", tuple(sorted(members[net])))
    return copies, signature, {bit for bits in port_bits.values() for bit in bits}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("reference")
    parser.add_argument("netlist")
    args = parser.parse_args()

    print(f"compare_netlists: {args.netlist} against {args.reference}")
    copies_ref, reference, ports_ref = connectivity(args.reference, args.top, args.cell)
    copies_net, netlist, ports_net = connectivity(args.netlist, args.top, args.cell)
    faults = 0
    if copies_ref != copies_net:
        print(f"compare_netlists: FAIL {copies_net} copies of {args.cell}, the reference has {copies_ref}")
        faults += 1
    for bit in sorted(ports_ref ^ ports_net):
        print(f"compare_netlists: FAIL port bit {bit} is in only one netlist")
        faults += 1
    for key in sorted(set(reference) | set(netlist)):
        if reference.get(key) != netlist.get(key):
            print(f"compare_netlists: FAIL {key[0]}/{key[1]}[{key[2]}]: reference {reference.get(key)}, "
                  f"netlist {netlist.get(key)}")
            faults += 1
            if faults > 20:
                break
    print(f"compare_netlists: {copies_net} copies, {len(netlist)} pin bits, {len(ports_net)} port bits compared")
    if faults:
        print(f"compare_netlists: FAIL {faults} differences")
        sys.exit(1)
    print("compare_netlists: PASS every pin bit of every copy meets the same ports or pins")


if __name__ == "__main__":
    main()
