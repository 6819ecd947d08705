#!/usr/bin/env python3
"""Nearest free spares

For an instance or a point of a layout (DEF), lists the nearest free spare cells of each kind. A spare gate is
free while every pin it has is on a tie net or open; a spare flop is free while its D pin is on a tie net.
"""

import argparse
import collections
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SPARE = re.compile(r"^spare_c\d+_([A-Za-z0-9]+?)(?:_(clk|pclk))?_\d+$")
TIE_NET = re.compile(r"^spare_c\d+_tie_\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Return the units, every placed component as name -> (master, x, y), and each spare's pins -> net."""
    units = None
    components = {}
    pins = collections.defaultdict(dict)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                if net is None:
                    continue
                for instance, pin in CONNECTION.findall(line):
                    if instance.startswith("spare_"):
                        pins[instance][pin] = net
                if stripped.endswith(";"):
                    net = None
    if units is None:
        sys.exit(f"spare_query: no UNITS line in {path}")
    return units, components, pins


def is_free(kind, clock, pins):
    """A spare gate is free with all its pins tied or open; a flop with its D pin tied."""
    if clock:
        return TIE_NET.match(pins.get("D", "")) is not None
    return all(TIE_NET.match(net) for net in pins.values())


def main():
    parser = argparse.ArgumentParser(description="list the nearest free spares of each kind")
    parser.add_argument("def_file")
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--instance", help="an instance of the layout")
    where.add_argument("--point", nargs=2, type=float, metavar=("X_UM", "Y_UM"))
    parser.add_argument("--count", type=int, default=3, help="spares to list of each kind")
    args = parser.parse_args()

    units, components, pins = read_def(args.def_file)
    if args.instance:
        if args.instance not in components:
            sys.exit(f"spare_query: no instance {args.instance} in {args.def_file}")
        _, x, y = components[args.instance]
        x, y = x / units, y / units
    else:
        x, y = args.point

    # Collect the free spares by kind and clock
    free = collections.defaultdict(list)
    used = 0
    for name, (master, spare_x, spare_y) in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        kind, clock = match.groups()
        if kind.startswith("TIE"):
            continue
        if not is_free(kind, clock, pins[name]):
            used += 1
            continue
        distance = math.hypot(spare_x / units - x, spare_y / units - y)
        free[(kind, clock or "")].append((distance, name, spare_x / units, spare_y / units))
    if not free:
        sys.exit(f"spare_query: no free spare in {args.def_file}")

    print(f"spare_query: nearest free spares to ({x:.1f}, {y:.1f}) um; {used} spares in use")
    print(f"{'kind':<10} {'clock':<5} {'distance_um':>11}  {'instance':<28} {'x_um':>8} {'y_um':>8}")
    for (kind, clock), entries in sorted(free.items()):
        for distance, name, spare_x, spare_y in sorted(entries)[:args.count]:
            print(f"{kind:<10} {clock:<5} {distance:>11.1f}  {name:<28} {spare_x:>8.1f} {spare_y:>8.1f}")


if __name__ == "__main__":
    main()
