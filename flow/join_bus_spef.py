#!/usr/bin/env python3
"""Join the timing bus nets of adjacent copies into one parasitic file"""

import argparse
import re
import sys


def read_spef(path):
    text = open(path).read()
    start = text.index("*NAME_MAP")
    first_net = text.index("*D_NET")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[start:first_net], re.M))
    return text, text[:start], names, {name: key for key, name in names.items()}


def read_net(text, names, index, port):
    if port not in index:
        raise SystemExit(f"join: the block's parasitics have no net {port}")
    start = text.index(f"*D_NET *{index[port]} ")
    section = text[start:text.index("*END", start)]
    parts = re.match(r"\*D_NET \S+ \S+\n\*CONN\n(.*?)\n\*CAP\n(.*?)\n\*RES\n(.*)", section, re.S)
    if not parts:
        raise SystemExit(f"join: cannot read the net {port}")
    conn, caps, resistors = (part.strip().splitlines() for part in parts.groups())

    def unmap(token):
        return re.sub(r"\*(\d+)", lambda match: names[match.group(1)], token)

    pins = [(unmap(line.split()[1]), " ".join(line.split()[2:])) for line in conn if line.startswith("*I ")]
    ground = {}
    for line in caps:
        fields = line.split()
        # Count a coupling as ground on this net's node, as the timer does
        node = unmap(fields[1])
        ground[node] = ground.get(node, 0.0) + float(fields[-1])
    edges = [(unmap(line.split()[1]), unmap(line.split()[2]), float(line.split()[3])) for line in resistors]
    return pins, ground, edges


def joined(edges, start, ends):
    neighbours = {}
    for first, second, _ in edges:
        neighbours.setdefault(first, set()).add(second)
        neighbours.setdefault(second, set()).add(first)
    seen, todo = {start}, [start]
    while todo:
        for node in neighbours.get(todo.pop(), ()):
            if node not in seen:
                seen.add(node)
                todo.append(node)
    return all(end in seen for end in ends)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="the block's parasitics at one corner")
    parser.add_argument("--nets", required=True, help="lines of: sending copy, bit, top net")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge-ohms", type=float, default=0.1, help="the wire across the shared edge")
    args = parser.parse_args()

    text, header, names, index = read_spef(args.spef)
    sections = [header.replace('*DESIGN "ldc"', '*DESIGN "ldc_array"')]
    count = 0
    for line in open(args.nets):
        if not line.strip():
            continue
        copy, bit, net = line.split()
        sender, receiver = f"u_ldc{copy}", f"u_ldc{int(copy) + 1}"
        out_port, in_port = f"tbus_out[{bit}]", f"tbus_in[{bit}]"
        halves = [(sender, out_port, read_net(text, names, index, out_port)),
                  (receiver, in_port, read_net(text, names, index, in_port))]

        # Rename the nodes of both halves into the top net, and keep the pins under their copies
        renamed = {}
        pins = {(copy_name, pin) for copy_name, _, (half_pins, _, _) in halves for pin, _ in half_pins}

        def place(copy_name, node):
            key = (copy_name, node)
            if key not in renamed:
                renamed[key] = f"{copy_name}/{node}" if key in pins else f"{net}:{len(renamed) + 1}"
            return renamed[key]

        conn, caps, edges = [], [], []
        for copy_name, _, (half_pins, ground, half_edges) in halves:
            conn += [f"*I {copy_name}/{pin} {rest}" for pin, rest in half_pins]
            caps += [(place(copy_name, node), value) for node, value in ground.items()]
            edges += [(place(copy_name, first), place(copy_name, second), ohms) for first, second, ohms in half_edges]
        edges.append((place(sender, out_port), place(receiver, in_port), args.edge_ohms))

        # Check that the wire joins the sending driver to every load of the receiving copy
        drivers = [place(copy_name, pin) for copy_name, _, (half_pins, _, _) in halves[:1]
                   for pin, rest in half_pins if rest.split()[0] == "O"]
        loads = [place(copy_name, pin) for copy_name, _, (half_pins, _, _) in halves[1:]
                 for pin, rest in half_pins if rest.split()[0] == "I"]
        if len(drivers) != 1 or not loads or not joined(edges, drivers[0], loads):
            sys.exit(f"join: {net} ({sender}/{out_port} to {receiver}/{in_port}) is not one wire from driver to loads")

        sections.append(f"*D_NET {net} {sum(value for _, value in caps):.6g}\n*CONN\n" + "\n".join(conn) + "\n*CAP")
        sections += [f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(caps, 1)]
        sections.append("*RES")
        sections += [f"{number} {first} {second} {ohms:.6g}" for number, (first, second, ohms) in enumerate(edges, 1)]
        sections.append("*END\n")
        count += 1
    if not count:
        sys.exit("join: no bus nets to join")
    open(args.out, "w").write("\n".join(sections))
    print(f"join: {count} bus nets joined across the shared edges in {args.out}")


if __name__ == "__main__":
    main()
